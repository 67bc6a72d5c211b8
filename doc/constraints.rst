=========================
Pointsman-OSC constraints
=========================

Pointsman-OSC runs on one core clock, ``clk``, at 160 MHz. The AXI4-Lite port
runs on ``clk_axi``, which a divide-by-2 register makes from ``clk``, and its
clock leaves the block on ``clk_axi_out``. The TAP runs on ``tck``, which is
asynchronous to both. Each level has one constraints file, and the mode is
chosen when the file is read:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Level
   * - ``constraints/pointsman_osc.sdc``
     - top, ``pointsman_osc``
   * - ``constraints/osc_degree.sdc``
     - partition, ``osc_degree``

Sign-off sets ``SIGNOFF_MODE`` to ``func``, ``scan`` or ``mbist``. When the
variable is not set, as in synthesis and in place and route, the file gives
the flow's own mode, described under `Flow mode`_.

The files source the sign-off command's helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so the synthesis step must be allowed to read that folder
as well as ``constraints/``.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 14 22

   * - Clock
     - Source
     - func, mbist
     - scan
     - Notes
   * - ``clk``
     - port ``clk``
     - 6.25 ns
     - 50 ns
     - both levels
   * - ``clk_axi``
     - output of ``u_clock_divider.u_buf``
     - 12.5 ns
     - not defined
     - generated, divide by 2
   * - ``clk_axi_out``
     - port ``clk_axi_out``
     - 12.5 ns
     - 50 ns
     - generated, follows ``clk_axi``, in scan ``clk``
   * - ``tck``
     - port ``tck``
     - 50 ns
     - 50 ns
     - asynchronous

``clk_axi`` is created on the buffer behind the divider's register, because a
generated clock on the register's own output stops the tree builder. In scan
mode the clock mux selects ``clk``, so ``clk_axi`` is not defined there and the
AXI4-Lite registers are clocked by ``clk``.

Every clock has 0.19 ns of setup and 0.05 ns of hold uncertainty. Cell and net
delays are derated by 5% early and late. Every input is driven by
``sg13g2_buf_4``, clocks included, and every output drives 15 fF.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - memory BIST at 160 MHz
   * - ``scan``
     - 1
     - free
     - shift and capture at 50 ns, both timed
   * - flow
     - free
     - free
     - synthesis and place and route

``mbist`` has the constraints of ``func``. The SRAMs check their BIST inputs
against ``A_BIST_CLK``, which shares its net with ``A_CLK``, so the BIST paths
are timed in both modes. The mode stands on its own so that its results are
reported apart.


Top port budgets
================

Each budget is the delay outside the block, counted from the mean clock
arrival at the registers (``at_mean_arrival``). Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16

   * - Ports
     - func, mbist
     - scan
     - Clock
   * - ``degd_rx_*``, ``degd_tx_*`` (d = 1 to 4)
     - 2.5 ns
     - 10 ns
     - ``clk``
   * - ``host_in_*``, ``host_out_*``
     - 2.8 ns
     - 10 ns
     - ``clk``
   * - ``axil_*``, ``irq``
     - 6.2 ns
     - 10 ns
     - ``clk_axi_out``
   * - ``scan_in``, ``scan_out``
     - 2.5 ns
     - 10 ns
     - ``clk``
   * - ``scan_en``
     - held at 0
     - 10 ns
     - ``clk``
   * - ``tms``, ``tdi``, ``tdo``
     - 15 ns
     - 15 ns
     - ``tck``
   * - ``rst_n``, ``rst_axi_n``
     - 6.25 ns bound
     - 10 ns, hold checked
     - none in ``func`` and ``mbist``, ``clk`` in ``scan``
   * - ``trst_n``
     - 6.25 ns bound
     - 6.25 ns bound
     - none

The AXI4-Lite ports are timed against the forwarded clock on its own pin, so
the budget holds at the CPU subsystem whatever the delay of the clock's
output path.


Partition port budgets
======================

Every partition port is registered inside the partition, and the partition is
timed on its own with the budgets below. They are set in the partition's
sign-off configuration (``signoff/osc_degree.toml``) and in its constraints
file.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Ports
     - Input, func
     - Output, func
     - Input, scan
     - Output, scan
   * - ``rx_data``, ``rx_valid``, ``tx_ready``, ``tx_data``, ``tx_valid``
     - 3.5 ns
     - 3.5 ns
     - 20 ns
     - 20 ns
   * - ``scan_in``, ``scan_out``
     - 4.8 ns
     - 1.5 ns
     - 20 ns
     - 20 ns
   * - all others, ``rst_n`` among them
     - 3.5 ns
     - 3.5 ns
     - 20 ns
     - 20 ns

In ``func`` and ``mbist`` a path between two registers has the period less
the setup uncertainty, 6.25 - 0.19 = 6.06 ns. The budgets share it out as
follows.

The line words pass from the top's pins through the port buffers in the north
strip straight to the partition's port registers. The outside takes the top's
2.5 ns, and the top's buffer and the short wire into the partition are given
1.0 ns, so the partition sees 3.5 ns and keeps 2.56 ns for its own wire and
setup. Outputs are shared the same way.

Every other port faces a register of the top. The top keeps 3.5 ns for its
register's clock-to-output and the wire across the switch band, and the
partition keeps 2.56 ns. ``rst_n`` is one of these ports. It leaves a top
register and is synchronized again inside the partition, so it is timed like
data.

Scan data leaves a partition through a lockup latch that opens on the falling
edge, 3.125 ns into the period, so the path to the next partition's first scan
flip-flop has 3.125 - 0.19 = 2.935 ns. The sending partition keeps 1.435 ns
from the latch to its port (output delay 1.5 ns), the channel between the
partitions 0.24 ns, and the receiving partition 1.26 ns from its port to the
flip-flop (input delay 4.8 ns). Degree 1 takes ``scan_in`` from the top's pin
at 2.5 ns, well inside 4.8 ns.

In ``scan`` the period is 50 ns and the top's pins have 10 ns outside. Every
partition port gets 20 ns, which leaves the partition 29.81 ns and the top
10 ns beyond the tester's share.

In test mode ``rst_n`` reaches every flip-flop of the partition through the
bypass of its reset synchronizer. In ``scan`` the top times ``rst_n`` and
``rst_axi_n`` as tester inputs, with an input delay of 10 ns against ``clk``
(minimum 0) and the hold check kept, so that path, from the pin to the last
flip-flop of every partition, has the scan period less the tester's share. In
``func`` and ``mbist`` the pins reach only their synchronizers, bounded to
6.25 ns. The partition's flow mode times the bypass against 3.5 ns from its
port, so that its reset tree fits into 2.56 ns and the top keeps 3.5 ns.


Exceptions
==========

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Paths
     - Exception
     - Reason
   * - from ``rst_n``, ``rst_axi_n`` in ``func`` and ``mbist``
     - ``set_max_delay 6.25 -ignore_clock_latency``, hold cut
     - asynchronous pins that reach their synchronizers on ``clk``. In ``scan``
       they have no exception and are timed as inputs, 10 ns against ``clk``
   * - from ``trst_n``
     - ``set_max_delay 6.25 -ignore_clock_latency``, hold cut
     - asynchronous pin that resets the TAP
   * - ``tck`` to ``u_mbist_ctrl.u_start_sync``, ``u_clear_sync``
     - ``set_max_delay 6.25 -ignore_clock_latency``, hold cut
     - BIST start and clear levels into two-stage synchronizers
   * - ``clk`` to ``u_jtag_tap.g_status_sync``
     - ``set_max_delay 6.25 -ignore_clock_latency``, hold cut
     - BIST status levels into two-stage synchronizers
   * - ``test_mode``, ``scan_en``
     - case analysis
     - by mode, as in the table of modes

No path is cut outright. The crossings are listed with their schemes in the
sign-off configurations (``[[crossing]]``). The reset synchronizers are
bypassed in test mode, so the resets take the scheme ``reset`` in ``func`` and
``mbist`` and one of their own in ``scan``.


Flow mode
=========

Place and route reads the same files without ``SIGNOFF_MODE``. ``test_mode``
and ``scan_en`` are then free, so that the flow repairs the shift and capture
paths of test mode together with the functional ones. ``scan_en`` takes the
budget of a functional pin (2.5 ns at the top, 3.5 ns at the partition), and
``test_mode``, which never changes while a clock runs, has no delay.

With ``test_mode`` free the clock mux passes both ``clk_axi`` and ``clk``. A
combinational generated clock on its output, ``clk_axi_mux``, carries
``clk_axi`` and keeps ``clk`` from timing the AXI4-Lite registers at the core
period. Once the tree is built (``::clock_tree_built`` set to 1 before the file
is read again), the file adds the test clock ``clk_test_mux`` on the same pin.
The two clocks are physically exclusive. Paths that start or end on
``clk_test_mux`` have eight core periods for setup, the 50 ns of the scan
clock, and keep their hold check on the launch edge. The second clock is added
only after the tree, because two clocks on one pin stop the tree builder.

At the top, ``rst_n`` and ``rst_axi_n`` are bounded to 50 ns in flow mode, the
eight core periods of their paths through the synchronizers' test bypass. Their
paths to the synchronizers' first stages keep the functional bound of 6.25 ns,
because with eight periods the layout let those nets grow to 7.35 ns (flat
timing of commit 93824b7). The pins get no input delay in flow mode. The bound
is counted from the pin, and an input delay counted from the mean clock arrival
would leave the first stages 0.8 ns of it.


Checking the constraints
========================

You check a level's constraints in every mode and corner, before routing, with
the sign-off command's early run on a synthesized netlist or a placed DEF::

    signoff run signoff/osc_degree.toml --early build/osc_degree/synth.v
    signoff run signoff/pointsman_osc.toml --early build/pointsman_osc/place.def

It judges the periods, uncertainty, derates, port budgets, drivers and loads
against the specification's limits, looks for unconstrained endpoints and
unbounded crossings, and checks that every exception has its reason. Its best
verdict is ``SIGNOFF PARTIAL``. Slack and the clock arrivals that the port
budgets count from are judged only by a whole run on the routed layout.

