pointsman_osc: SRAM read registers
==================================

With timing repair at placement, the worst path of the top was the read of a switch SRAM::

    5.436    5.436 ^ u_switch.u_buf_ram3.u_ram/A_DOUT[45] (RM_IHPSG13_1P_256x64_c2_bm_bist)
    0.128    5.563 ^ rebuffer3156/X (sg13g2_buf_8)
    ...
    0.098    7.319 ^ u_switch.u_buf_ram3.dout[45]/D (sg13g2_sdfrbpq_2)
                   -1.624   slack (VIOLATED)

Cause
-----

The read leaves the macro 5.4 ns after the clock, so the register must stand at the pins. The
placer had pulled ``dout`` toward the logic that reads it, six buffers away. The partition's worst
path after repair was of the same kind (``u_tx_ram`` to ``dout[23]``, 0.091 ns).

Fix
---

Global placement now fences each SRAM's read registers in a strip four rows deep in front of its pin
edge, just beyond the keep-out. The registers are found by query: every flip-flop whose D pin is on
an ``A_DOUT`` net.

==================================  ========  ========
Figure                              Before    After
==================================  ========  ========
Top, worst SRAM read path           -1.624    met
Top, worst setup slack on ``clk``   -1.624    -2.744
Partition, worst ``clk`` slack      0.091     0.168
Partition, worst read path          0.091     met
==================================  ========  ========

The top's worst path moved to ``host_out_tready`` (pointsman_osc-place-6). Its total negative slack
grew from -1,055 to -1,587 ns with the new placement of the host ports, which this fix did not aim
at. The read paths were not timed after the clock tree, where the SRAM clock pins must lead the
registers by about 0.3 ns.
