osc_degree: first sign-off
==========================

The whole sign-off ran once on the layout of osc_degree-route-3 and ended in ``SIGNOFF FAIL``.
Placement, routing, antennas, the grid, DRC, LVS, equivalence, the RTL check, crossings,
constraints and clocks passed. These checks failed:

=============  ====================================================================================
Check          Figure
=============  ====================================================================================
slack          setup -0.057 ns in ``func`` and ``mbist`` at the slow corner, 5 of 14,750 endpoints,
               0.188 ns in all, on ``g_hdlc_tx[2].u_hdlc_tx.crc[23]``; hold passed at +0.050 ns
electrical     ``port_buffers``: 97 ports meet logic with no buffer between (``cfg_addr[3]``,
               ``cfg_rdata[0]`` and more)
structure      ``constant_output``: ``txq_open[3]`` to ``txq_open[6]``; ``unread_input``: 25 inputs,
               ``cfg_wdata[31:8]`` and ``txq_bytes[6]``
bench          could not build: the bench's SRAM wrapper needs the 256x64 macro, which had no
               ``[[macro]]`` entry; coverage, mutants, gatesim, power, ir and goals failed on it too
record         ``runs/signoff.csv`` has no row for osc_degree
=============  ====================================================================================

A first start of the run stopped in equivalence and crossings, because the clock tree stage had
given an SRAM's clock cell and its net the same name (``sram_clock_0``), which Verilog does not
allow. The cells are now ``sram_clock_cell_N``, and the latch outputs of the scan chains, which
hit the same fault on a later run, are ``scan_lockup_q_N``.

Causes and fixes
----------------

The setup paths are the CRC trees of ``hdlc_tx``. Sign-off extracts with the same rules as the
flow, but reads the slow corner with 1.12 times their capacitance and its own via resistance, and
it found these paths 0.16 ns worse than the flow's final timing (+0.108 ns). A new stage
(``flow/route_repair.tcl``) now extracts the routed layout, repairs setup to a margin of 0.25 ns and
hold again, and reroutes only the changed nets. The repair at global route also aims at 0.35 ns.

The sign-off wants a buffer or an inverter between every port that switches and its logic. The
partition had left that out, since each port meets a register. The port buffer stage now runs
``buffer_ports`` at the partition too, and the scan stage gives each new scan port its own buffer.

The bench is the whole block's, so the configuration now lists the 256x64 SRAM as a macro. The
constant outputs and unread inputs come from the RTL at ``PAYLOAD_CHANNELS`` = 1 (no transmit slot
for channels 3 to 6, register writes that use only the low byte). They need ``[[allow]]`` entries
with the reasons of the RTL's author, so they are left open here. ``txq_bytes[6]`` in particular
should be confirmed, since a cell of 64 bytes sets that bit.

================================  ==================  ==================
Figure                            osc_degree-route-3  osc_degree-route-4
================================  ==================  ==================
Flow setup WNS, slow (extracted)  0.108               0.251
Flow hold WNS, fast (extracted)   0.056               0.091
Ports without a buffer            97                  0
Router violations                 0                   0
Cells without fill                44,128              44,442
================================  ==================  ==================

osc_degree-route-4 was also rebuilt from the RTL as it stood after a change to ``hdlc_tx`` and
``tx_buffer`` (``frame_aborted``), so its cell count includes that change.
