===============================
Pointsman-OSC integration notes
===============================

Pointsman-OSC is a hard block of 4,350.72 um by 2,177.28 um, placed in orientation
N with its long side north. It holds four copies of the degree partition in a
row under the north edge, the switch band with its four SRAMs below them, and
the host, AXI4-Lite and BIST logic in the east column. The block uses every
routing layer up to TopMetal1 for signals and TopMetal2 for its supply, so no
chip wiring may cross it. Its ports and registers are described in the
interface document.

The figures in these notes come from the layouts of runs pointsman_osc-route-3
(commit 33adb77) and osc_degree-route-7 (commit 6342dfd), their sign-off runs
pointsman_osc-signoff-3 and osc_degree-signoff-6, and flat timing of the same
layouts. They will change with the final layouts.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - block outline
     - 4,350.72 um x 2,177.28 um, origin at the south-west corner
   * - orientation
     - N only. The pin order of the north edge fixes the block's orientation.
   * - partition outline
     - 889.92 um x 1,636.74 um, four copies in orientation N
   * - partition origins
     - ``u_degree1`` (9.60, 510.30), ``u_degree2`` (939.36, 510.30),
       ``u_degree3`` (1,869.12, 510.30), ``u_degree4`` (2,798.88, 510.30) um
   * - channels between partitions
     - 39.84 um
   * - layers used
     - Metal1 to TopMetal1 for signals, TopMetal2 for power only

Keep the chip's own TopMetal2 at least 5 um from the block's TopMetal2 straps
where either is wider than 5 um and they run side by side for more than 50 um,
which is the kit's rule TM2.bR. The block's straps run north-south over its
whole height.


Pins
====

Every signal pin is on the north or the west edge. North pins are on Metal4 and
west pins on Metal3. Inside a bus, bit 0 comes first in the order given.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 22 20 58

   * - Group
     - x (um)
     - Ports in order
   * - degree 1
     - 26.9 to 882.2
     - ``deg1_rx_data``, ``deg1_rx_valid``, ``deg1_tx_data``,
       ``deg1_tx_valid``, ``deg1_tx_ready``
   * - degree 2
     - 956.6 to 1,812.0
     - the same for ``deg2_``
   * - degree 3
     - 1,886.4 to 2,741.8
     - the same for ``deg3_``
   * - degree 4
     - 2,816.2 to 3,671.5
     - the same for ``deg4_``
   * - host streams
     - 3,695.5 to 3,974.9
     - ``host_in_tdata``, ``host_in_tdest``, ``host_in_tkeep``,
       ``host_in_tlast``, ``host_in_tready``, ``host_in_tvalid``, then
       ``host_out_tdata``, ``host_out_tid``, ``host_out_tkeep``,
       ``host_out_tlast``, ``host_out_tready``, ``host_out_tvalid``
   * - AXI4-Lite
     - 3,978.2 to 4,339.7
     - ``axil_araddr``, ``axil_arready``, ``axil_arvalid``, ``axil_awaddr``,
       ``axil_awready``, ``axil_awvalid``, ``axil_bready``, ``axil_bresp``,
       ``axil_bvalid``, ``axil_rdata``, ``axil_rready``, ``axil_rresp``,
       ``axil_rvalid``, ``axil_wdata``, ``axil_wready``, ``axil_wstrb``,
       ``axil_wvalid``, ``irq``, ``clk_axi_out``

Each degree's pins lie directly above its partition, so a received word passes
only a port buffer in the north strip on its way to the partition's port
register.

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 22 20 58

   * - Group
     - y (um)
     - Ports in order
   * - clocks
     - 500.6, 481.3
     - ``clk``, ``tck``
   * - resets
     - 462.0 to 423.4
     - ``rst_n``, ``rst_axi_n``, ``trst_n``
   * - scan
     - 404.0 to 75.2
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - TAP
     - 55.9 to 17.2
     - ``tms``, ``tdi``, ``tdo``


Supply
======

The block has one supply and one ground net (``VDD`` and ``VSS``, 1.2 V
nominal). Each enters at five TopMetal2 taps on the block's east-west centre
line (y = 1,088.64 um), one on a strap pair in each fifth of the die. Connect
the chip's supply to these taps only, with a landing of at least the IR run's
14 um by 14 um source box. The block's IR-drop and electromigration runs assume
an ideal supply at the taps.

Each tap's current is the sum of the currents in the IR solver's segments that
cross the edge of that tap's source box, read from the top's sign-off IR run at
the workload's power of 424.7 mW. The five taps of each rail add up to the
rail's 353.9 mA.

.. list-table:: Supply taps
   :header-rows: 1
   :widths: 10 10 26 27 27

   * - Tap
     - Rail
     - Centre (um)
     - Peak (mA)
     - 1.25 x peak (mA)
   * - 1
     - VDD
     - 464.56, 1,088.64
     - 89.3
     - 111.6
   * - 2
     - VDD
     - 1,394.32, 1,088.64
     - 91.0
     - 113.7
   * - 3
     - VDD
     - 2,207.86, 1,088.64
     - 58.8
     - 73.5
   * - 4
     - VDD
     - 3,021.40, 1,088.64
     - 54.1
     - 67.7
   * - 5
     - VDD
     - 3,951.16, 1,088.64
     - 60.7
     - 75.9
   * - 1
     - VSS
     - 444.56, 1,088.64
     - 91.5
     - 114.3
   * - 2
     - VSS
     - 1,374.32, 1,088.64
     - 93.6
     - 117.0
   * - 3
     - VSS
     - 2,187.86, 1,088.64
     - 55.7
     - 69.6
   * - 4
     - VSS
     - 3,001.40, 1,088.64
     - 52.9
     - 66.1
   * - 5
     - VSS
     - 3,931.16, 1,088.64
     - 60.4
     - 75.5

The block's own drop at 1.25 times peak is 1.24% on VDD and 1.03% on VSS, the
top's and the partition's drops added, against the specification's 2%. Your
grid's drop up to the taps comes on top of that. Taps 1 and 2 of each rail
currently carry more than their TopMetal2 and TopVia2 allow at 1.25 times peak
(see the electromigration report in runs/).


Clocks
======

Drive ``clk`` at 160 MHz. It must run whenever the block is powered, resets
included, because both functional resets are synchronized on it. The block
divides ``clk`` by 2 into its AXI4-Lite clock and forwards that clock on
``clk_axi_out``. Clock your AXI4-Lite master and the logic that reads ``irq``
from ``clk_axi_out``, or from a clock in phase with it. ``tck`` runs at up to
20 MHz and is asynchronous to ``clk``. In scan test, drive ``clk`` at 20 MHz with
``test_mode`` high. The divider is then bypassed and ``clk_axi_out`` carries
``clk``.

The clock tree inside the block delays each clock from its pin to the
registers. Port budgets count from the mean arrival at the registers on port
paths, so your clock must reach the block's ``clk`` pin earlier than your own
registers by about the mean insertion delay, or your timing must read the
block's Liberty view, which holds it.

.. list-table:: Insertion delay from the clock pin, with 5% on-chip variation
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, mean at the registers, the port budgets' reference
     - 3.10
     - 1.98
     - 1.34
   * - ``clk``, leaf registers and SRAMs of both levels
     - 2.77 to 3.33
     - not run
     - 1.09 to 1.29
   * - ``clk_axi``, mean at its registers, the same reference
     - 3.13
     - 2.01
     - 1.37
   * - ``clk_axi_out`` at its pin, from ``clk``
     - 3.41
     - not run
     - 1.34
   * - ``tck``, mean at its registers
     - 1.27
     - 0.85
     - 0.60

The means come from sign-off timing and the ranges from flat timing, which
loads every partition copy with its own parasitics (``make flat-timing``). The
clock divider's own register is clocked 1.3 ns ahead of the earliest leaf at the
slow corner, on purpose, and is left out of the ranges. The spread of ``clk``
over all leaves of both levels is 0.56 ns at the slow corner and 0.20 ns at the
fast one. The top's own layout report gives about 2 ns, because it counts the
partitions' clock pins and the divider as leaves. The runs folder keeps the
table for every mode and corner.


Port timing
===========

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers on port paths. The minimum external delay is
0 ns. The budgets assume an ``sg13g2_buf_4`` driving each input and a load of
15 fF on each output. The constraints document derives them.

.. list-table::
   :header-rows: 1
   :widths: 24 36 18 22

   * - Group
     - Ports
     - Budget
     - Reference
   * - degree words
     - ``deg*``
     - 2.5 ns
     - ``clk``, modes ``func`` and ``mbist``
   * - host streams
     - ``host_*``
     - 2.8 ns
     - ``clk``, modes ``func`` and ``mbist``
   * - AXI4-Lite
     - ``axil_*``, ``irq``
     - 6.2 ns
     - ``clk_axi_out``, modes ``func`` and ``mbist``
   * - scan
     - every port but the TAP's
     - 10 ns
     - ``clk`` at 50 ns, mode ``scan``
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - 15 ns
     - ``tck``
   * - resets
     - ``rst_n``, ``rst_axi_n``, ``trst_n``
     - none
     - asynchronous. Inside the block a maximum delay of 6.25 ns bounds the
       path to the first flip-flop.

The AXI4-Lite ports are timed against the forwarded clock at the
``clk_axi_out`` pin, which leaves the block 3.41 ns after ``clk`` at the slow
corner and 1.34 ns at the fast one. Registers on port paths arrive within
0.12 ns of their clock's mean.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Condition
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` running. Resets the core: partitions, switch, queue manager,
       registers and BIST controller.
   * - ``rst_axi_n``
     - 16 ``clk`` cycles
     - ``clk`` running. Resets the AXI4-Lite slave only.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - ``tms`` high while it is released. Resets the TAP asynchronously.

#. At power-up, hold ``rst_n`` and ``rst_axi_n`` low with ``clk`` running for
   at least their minimum length, and hold ``trst_n`` low for at least its own.
#. Release ``rst_n`` and ``rst_axi_n`` in either order. The clock divider
   starts when the first of them is released.
#. Start AXI4-Lite accesses at any ``clk_axi_out`` edge after ``rst_axi_n``
   rises. Accesses to the core answer SLVERR until the core has left reset, so
   poll a core register until it answers OKAY.
#. Start both host streams at a frame boundary.

You may reset each domain alone at any time. After a core reset the block's
configuration is back at its reset values, and you must restart both host
streams at a frame boundary. The specification's section on resets gives the
reason for each minimum.


Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Pins
     - Use
   * - ``func``
     - ``test_mode`` and ``scan_en`` low
     - normal operation
   * - ``scan``
     - ``test_mode`` high, ``clk`` at 20 MHz, ``trst_n`` low
     - full scan with eight chains, ``scan_en`` high to shift. The resets reach
       the flip-flops straight from their pins.
   * - ``mbist``
     - as ``func``
     - memory BIST, started through the TAP while ``clk`` runs at 160 MHz

Chain *k* runs from ``scan_in[k]`` through the four partitions, west to east,
and then through the top's flip-flops to ``scan_out[k]``. The chains hold 5,717
to 5,722 flip-flops and latches. Each partition's chains end in a lockup latch.
The top's chains end without one, so strobe ``scan_out`` before the rising edge
of ``clk``. The TAP and the clock divider are not on a chain. Hold ``trst_n``
low during scan so that the TAP stays in Test-Logic-Reset.

Memory BIST runs March C- on all 16 SRAMs at once. Through the TAP, load
instruction BIST_CTRL (0x8) and update its data register with 01, then load
BIST_STATUS (0x9) and capture it until done (bit 1) is set. The test takes
about 5,440 ``clk`` cycles (34 us). Bits 17 to 2 are the SRAMs' fail flags. The
degree ports and both host streams stop while it runs, and AXI4-Lite accesses
to the partitions and the switch answer SLVERR. The interface document gives
the TAP's instructions and the BIST registers.


Timing views
============

Each Liberty view is written from the routed layout in a session of its own,
one for each corner, from the level's constraints without their driving
cells. The views hold:

- setup and hold arcs from ``clk`` and ``tck`` to every input port that feeds a
  register,
- clock-to-output arcs to every registered output, and combinational arcs from
  ``clk`` and ``test_mode`` to the forwarded clock,
- the clock insertion delay as clock tree path arcs, minimum period and pulse
  width,
- pin capacitances and the routed parasitics of the corner.

They leave out on-chip variation, which your timing adds as it does for its own
cells, and the driving cells of the inputs. They have no power, leakage or
noise data. They are written with ``test_mode`` and ``scan_en`` free, so the
arcs of every mode are in one view and the mode's case analysis is yours to
set. ``rst_n`` and ``rst_axi_n`` are modelled as inputs of ``clk``, because each
passes a synchronizer, and ``trst_n`` as an input of ``tck``. Paths inside the block that
never reach a port are not in the views. Check them with the block's own
sign-off, or with flat timing, which reads the netlists and SPEF.

The corners pair the cell libraries at slow (1.08 V, 125 C), typical (1.2 V,
25 C) and fast (1.32 V, -40 C) with the kit's SRAM libraries, whose fast corner
is characterized at -55 C.


Hand-off views
==============

``make LEVEL=osc_degree handoff`` and ``make LEVEL=pointsman_osc handoff`` build
each level's views from its routed database into ``build/handoff/LEVEL/`` and
check the folder. The top's GDS builds the partition's first. None of the views
is kept in the repository. The sign-off status of each level is stated in the
README.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, merged with the cells, the SRAMs and, at the top, the
       partition's GDS
   * - ``LEVEL.lef``
     - abstract with the outline, pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, one for each corner
   * - ``LEVEL.v``
     - routed netlist. The top's instantiates the partition as ``osc_degree``.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - routed parasitics, one for each corner
   * - ``LEVEL_func.sdc``, ``_scan.sdc``, ``_mbist.sdc``
     - constraints of each mode, written out flat on the built clock tree

The kit's extraction rules hold a single model, so one extraction serves all
corners. Each corner's SPEF is that extraction with its capacitance scaled as
sign-off timing scales it: 1.12 at the slow corner, 1.0 at the typical one and
0.88 at the fast one, with the resistance unchanged. The check of the folder
holds each SPEF's capacitance unit to its corner and the pins of the LEF,
Liberty and netlist to one another.

The electromigration, IR-drop, scan and memory BIST reports are in runs/, and
``make reports`` brings their tables up to date from a build folder and the
sign-off outputs.
