pointsman_osc: north strip and scan pins
========================================

A run of the floorplan check on the top failed on the north strip::

    FAIL north strip cells: 1 cells other than port buffers, first rebuffer16624

Cause
-----

``rebuffer16624`` drove ``u_degree1/scan_in[0]``. The partition's scan pins were spread over the
whole west edge above its SRAM column, so the wire from the top's west pins ran up to 1.9 mm along
the 9.6 um margin west of ``u_degree1``, where there are no rows, and repair put its buffer in the
strip corner. On a later run with other RTL the soft blockage over the strip also let in a register
of the AXI4-Lite slave (``u_axil_slave.req_addr[12]``).

Fix
---

The partition's ``scan_in`` and ``scan_out`` pins now sit in the lowest 100 um of the side edges
above the SRAM column, so every chain hop between partitions crosses a channel straight, and the
top's wire to degree 1 is about 510 um. The strip is closed by hard blockages over the gaps between
the port buffers, 145 of them.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Cells in the strip, not buffer  1           0
Partition, worst ``clk`` slack  0.168       0.295
Top, worst ``clk`` slack        -2.744      -2.526
Floorplan check, top            57 of 58    58 of 58
==============================  ==========  ==========

The partition's RTL also changed between these runs (57,558 to 57,379 cells), so its slack is not
due to the pins alone.
