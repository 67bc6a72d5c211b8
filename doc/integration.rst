===============================
Pointsman-OSC integration notes
===============================

Pointsman-OSC is a hard block of about 3.4 mm by 1.7 mm (estimate) with its
long side north. It uses every routing layer up to TopMetal2, so nothing of the
chip is routed over it. Its wide buses leave on the north edge in the pin order
of the neighbouring SerDes and CPU subsystem, and its clocks, resets, scan and
TAP pins are on the west edge. The block's ports and registers are described in
the interface document.


Pin order
=========

The north edge holds the port groups in this order from west to east. Each
degree's pins lie directly above its partition. Inside a group the ports follow
the order listed, and the bits of a bus run from bit 0 in the west upwards.

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Ports
   * - degree 1 to degree 4
     - ``degd_rx_data``, ``degd_rx_valid``, ``degd_tx_data``,
       ``degd_tx_valid``, ``degd_tx_ready``
   * - host streams
     - ``host_in_tdata``, ``host_in_tkeep``, ``host_in_tlast``,
       ``host_in_tdest``, ``host_in_tvalid``, ``host_in_tready``, then the same
       for ``host_out_`` with ``host_out_tid`` in place of ``tdest``
   * - AXI4-Lite
     - write address, write data, write response, read address and read data
       channels in that order, then ``irq`` and ``clk_axi_out``

The 206 host and AXI4-Lite pins need about 0.2 mm of edge at a 1 um pitch. They
start east of degree 4's own pins and may lie above degree 4's partition.

.. list-table:: West edge, south to north, on its lower part beside the switch band
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Ports
   * - clocks
     - ``clk``, ``tck``
   * - resets
     - ``rst_n``, ``rst_axi_n``, ``trst_n``
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - TAP
     - ``tms``, ``tdi``, ``tdo``


Clocking
========

Drive ``clk`` at 160 MHz. It must run whenever the block is powered, resets
included, because both functional resets are synchronized on it. The block
divides ``clk`` by 2 into its AXI4-Lite clock and forwards that clock on
``clk_axi_out``. Clock your AXI4-Lite master and the logic that reads ``irq``
from ``clk_axi_out``, or from a clock in phase with it. The AXI4-Lite budgets
count from that pin. ``tck`` runs at up to 20 MHz and is asynchronous to
``clk``. In scan test, drive ``clk`` at 20 MHz with ``test_mode`` high. The
block's own divider is then bypassed, and ``clk_axi_out`` carries ``clk``.


Reset sequencing
================

The minimum length of each reset and the reason for it are given in the
specification, section Resets.

#. At power-up, hold ``rst_n`` and ``rst_axi_n`` low with ``clk`` running for
   at least their minimum length, and hold ``trst_n`` low for at least its own.
#. Release ``rst_n`` and ``rst_axi_n`` in either order. The clock divider
   starts when the first of them is released.
#. Start AXI4-Lite accesses at any ``clk_axi`` edge after ``rst_axi_n`` rises.
   Accesses to the core answer SLVERR until the core has left reset, so poll a
   core register until it answers OKAY.
#. Start both host streams at a frame boundary.

You may reset each domain alone at any time. After a core reset or a memory
BIST run the block's configuration is back at its reset values, and you must
restart both host streams at a frame boundary. During scan test hold ``trst_n``
low, because the TAP is not on a scan chain and must stay in a known state.


Port timing
===========

Each budget is the delay outside the block, measured from the clock edge at
the block's pin, for inputs and for outputs alike. The minimum external delay
is 0 ns. The budgets assume a ``sg13g2_buf_4`` driving each input and a load of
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
     - every port
     - 10 ns
     - ``clk`` at 50 ns, mode ``scan``
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - 15 ns
     - ``tck``
   * - resets
     - ``rst_n``, ``rst_axi_n``, ``trst_n``
     - none
     - asynchronous. Inside the block a maximum delay bounds the path to the
       first flip-flop.

A received degree word passes only a port buffer in the block's north strip on
its way to the partition's port register, and a transmitted word leaves from the
partition's port register in the same way.


Supply
======

The block has one supply rail and one ground rail (``VDD`` and ``VSS``). Each
enters at five TopMetal2 taps along the block's east-west centre line. Their
positions are in the LEF abstract. Connect the chip's supply to these taps only.
The block's TopMetal2 straps run north-south and carry power only. The block's IR-drop
and electromigration checks assume an ideal supply at the taps.


Test access
===========

Scan test uses the eight chains from ``scan_in[k]`` to ``scan_out[k]``, with
``test_mode`` high and ``scan_en`` selecting shift. The reset pins then reach
the flip-flops directly.

Memory BIST is run through the TAP. Load instruction BIST_CTRL (0x8) and update
its data register with 01, then load BIST_STATUS (0x9) and capture it until
done is set. The test takes about 32 us, and traffic stops while it runs.


Hand-off
========

The Makefile builds these views from the routed databases. None of them is kept
in the repository. The sign-off status of each level is stated in the README.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - the block's layout, merged with the partitions and the SRAM layouts
   * - LEF abstract
     - outline, pins, supply taps and obstructions of the block, and the
       partition's abstract
   * - Liberty
     - timing models of the block and of the partition, one for each corner:
       slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
   * - netlist
     - the block's final Verilog netlist, partitions included
   * - SPEF
     - extracted parasitics of each level, one for each corner
   * - SDC
     - the constraints of each mode: ``func``, ``scan`` and ``mbist``

The fast corner pairs the cell library at -40 C with the kit's fastest SRAM
library, which is characterized at -55 C.

The electromigration and IR reports and the scan and BIST simulation results
are handed over with the views. They come from the runs recorded in runs/.
