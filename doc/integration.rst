===============================
Pointsman-OSC integration notes
===============================

Pointsman-OSC is a hard block of 4,202.88 um by 2,101.68 um, placed in orientation
N with its long side north. It holds four copies of the degree partition in a
row under the north edge, the switch band with its four SRAMs below them, and
the host, AXI4-Lite and BIST logic in the east column, which is about 400 um
wide. The block uses every routing layer up to TopMetal1 for signals and
TopMetal2 for its supply, so no chip wiring may cross it. Its ports and
registers are described in the interface document.

The figures in these notes come from the layouts of runs osc_degree-route-22 and
pointsman_osc-route-26, their sign-off runs osc_degree-signoff-23 and
pointsman_osc-signoff-17 (commit 92d5600), and flat timing of the same layouts in that
sign-off run.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - block outline
     - 4,202.88 um x 2,101.68 um, origin at the south-west corner
   * - orientation
     - N only. The pin order of the north edge fixes the block's orientation.
   * - partition outline
     - 917.28 um x 1,598.94 um, four copies in orientation N
   * - partition origins
     - ``u_degree1`` (9.60, 472.50), ``u_degree2`` (966.72, 472.50),
       ``u_degree3`` (1,923.84, 472.50), ``u_degree4`` (2,880.96, 472.50) um
   * - channels between partitions
     - 39.84 um
   * - layers used
     - Metal1 to TopMetal1 for signals, TopMetal2 for power only

Keep the chip's own TopMetal2 at least 5 um from the block's TopMetal2 straps
where either is wider than 5 um and they run side by side for more than 50 um,
which is the kit's rule TM2.bR. The block's straps run north-south over its
whole height in pairs, each strap 26 um wide with 6 um between the VDD and the
VSS strap of a pair.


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
     - 27.4 to 909.1
     - ``deg1_rx_data``, ``deg1_rx_valid``, ``deg1_tx_data``,
       ``deg1_tx_valid``, ``deg1_tx_ready``
   * - degree 2
     - 984.5 to 1,866.2
     - the same for ``deg2_``
   * - degree 3
     - 1,941.6 to 2,823.4
     - the same for ``deg3_``
   * - degree 4
     - 2,898.7 to 3,780.5
     - the same for ``deg4_``
   * - host streams
     - 3,804.0 to 3,972.5
     - ``host_in_tdata``, ``host_in_tdest``, ``host_in_tkeep``,
       ``host_in_tlast``, ``host_in_tready``, ``host_in_tvalid``, then
       ``host_out_tdata``, ``host_out_tid``, ``host_out_tkeep``,
       ``host_out_tlast``, ``host_out_tready``, ``host_out_tvalid``
   * - AXI4-Lite
     - 3,974.4 to 4,192.3
     - ``axil_araddr``, ``axil_arready``, ``axil_arvalid``, ``axil_awaddr``,
       ``axil_awready``, ``axil_awvalid``, ``axil_bready``, ``axil_bresp``,
       ``axil_bvalid``, ``axil_rdata``, ``axil_rready``, ``axil_rresp``,
       ``axil_rvalid``, ``axil_wdata``, ``axil_wready``, ``axil_wstrb``,
       ``axil_wvalid``, ``irq``, ``clk_axi_out``

Each degree's pins lie directly above its partition, so a received word passes
only a port buffer in the north strip on its way to the partition's port
register. The host and AXI4-Lite pins lie above the east column. The host input
stream is registered in a register slice under its pins, and ``host_in_tready``
is driven from a register. The slice adds one cycle to the host ingress.

.. list-table:: West edge, north to south
   :header-rows: 1
   :widths: 22 20 58

   * - Group
     - y (um)
     - Ports in order
   * - clocks
     - 463.7, 445.6
     - ``clk``, ``tck``
   * - resets
     - 428.0 to 391.9
     - ``rst_n``, ``rst_axi_n``, ``trst_n``
   * - scan
     - 374.2 to 70.1
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - TAP
     - 52.1 to 16.4
     - ``tms``, ``tdi``, ``tdo``


Supply
======

The block has one supply and one ground net (``VDD`` and ``VSS``, 1.2 V
nominal). Each enters at five TopMetal2 taps along the block's east-west centre
line (y = 1,050.84 um), one on a strap pair in each fifth of the die. Each VSS
tap lies 32 um west of its VDD tap, on the other strap of the same pair. Connect
the chip's supply to these taps only, with a landing of at least the IR run's
26 um by 26 um source box, which covers the strap's full width. The block's
IR-drop and electromigration runs assume an ideal supply at the taps. Inside the
block the current spreads from the TopMetal2 straps over TopMetal1 straps 4 um
wide, which run east-west across both levels.

Each tap's current is the sum of the currents in the IR solver's segments that
cross the edge of that tap's source box, read from the top's IR run of sign-off
run pointsman_osc-signoff-17 at 500.8 mW, the four partitions' 327.9 mW
included. The five taps of each rail add up to 417.3 mA. The two outer taps
carry the most, because the east column and the west end of the band have no
tap beyond them.

.. list-table:: Supply taps at the peak workload's power
   :header-rows: 1
   :widths: 10 10 26 27 27

   * - Tap
     - Rail
     - Centre (um)
     - Peak (mA)
     - 1.25 x peak (mA)
   * - 1
     - VDD
     - 431.05, 1,050.84
     - 99.0
     - 123.7
   * - 2
     - VDD
     - 1,281.85, 1,050.84
     - 73.3
     - 91.6
   * - 3
     - VDD
     - 2,132.65, 1,050.84
     - 69.3
     - 86.7
   * - 4
     - VDD
     - 2,983.45, 1,050.84
     - 74.5
     - 93.1
   * - 5
     - VDD
     - 3,834.25, 1,050.84
     - 101.2
     - 126.5
   * - 1
     - VSS
     - 399.05, 1,050.84
     - 85.4
     - 106.8
   * - 2
     - VSS
     - 1,249.85, 1,050.84
     - 67.5
     - 84.3
   * - 3
     - VSS
     - 2,100.65, 1,050.84
     - 64.4
     - 80.5
   * - 4
     - VSS
     - 2,951.45, 1,050.84
     - 74.0
     - 92.5
   * - 5
     - VSS
     - 3,802.25, 1,050.84
     - 126.0
     - 157.5

The specification's limit on the block's own drop is 2% at 1.25 times peak, the
top's and the partition's drops added. Your grid's drop up to the taps comes on
top of that. On these layouts the top drops 0.52% on VDD and 0.41% on VSS at
peak (run pointsman_osc-signoff-17) and the partition 0.09% and 0.07% (run
osc_degree-signoff-23), so the block drops 0.76% on VDD and 0.60% on VSS at 1.25
times peak.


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
   :widths: 52 24 24

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - ``clk``, mean at the port registers, the port budgets' reference
     - 2.76
     - 1.31
   * - ``clk``, leaf registers and SRAMs of both levels
     - 2.04 to 3.10
     - 1.04 to 1.49
   * - ``clk_axi``, mean at its port registers, the same reference
     - 3.07
     - 1.47
   * - ``clk_axi_out`` at its pin, from ``clk``
     - 3.17
     - 1.51
   * - ``tck``, mean at its port registers
     - 1.41
     - 0.65

Every figure comes from flat timing, which loads every partition copy with its
own parasitics (``make flat-timing``). It runs the slow and fast corners only,
so the typical corner is not given. The means are taken over the registers on
port paths of both levels, 303 for ``clk``, 106 for ``clk_axi`` and 10 for
``tck`` in mode ``func``. The clock divider's own register is clocked 0.44 ns
ahead of the earliest leaf at the slow corner, on purpose, and is left out of
the ranges. The spread of ``clk`` over all leaves of both levels, the
``clk_axi`` registers included, is 1.06 ns at the slow corner and 0.45 ns at the
fast one. The top's own layout report gives a setup skew of 1.58 ns, because it
counts the partitions' clock pins and the divider as leaves. The runs folder keeps the table for every mode and corner.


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
     - asynchronous. In modes ``func`` and ``mbist`` a maximum delay of 6.25 ns
       inside the block bounds the path to the first flip-flop. In ``scan``
       ``rst_n`` and ``rst_axi_n`` have the scan budget of 10 ns against
       ``clk``.

The AXI4-Lite ports are timed against the forwarded clock at the
``clk_axi_out`` pin, which leaves the block 3.17 ns after ``clk`` at the slow
corner and 1.51 ns at the fast one. Registers on port paths arrive within
0.22 ns of their clock's mean in modes ``func`` and ``mbist``, and within
0.18 ns in mode ``scan``.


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
and then through the top's flip-flops to ``scan_out[k]``. The chains hold 5,788
to 5,793 flip-flops. Each partition's chains end in a lockup latch.
The top's chains end without one, so strobe ``scan_out`` before the rising edge
of ``clk``. The TAP and the clock divider are not on a chain. Hold ``trst_n``
low during scan so that the TAP stays in Test-Logic-Reset.

Memory BIST runs March C- on all 16 SRAMs at once. Through the TAP, load
instruction BIST_CTRL (0x8) and update its data register with 01, then load
BIST_STATUS (0x9) and capture it until done (bit 1) is set. The test takes
about 5,140 ``clk`` cycles (32 us). Bits 17 to 2 are the SRAMs' fail flags. The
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
