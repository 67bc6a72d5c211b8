pointsman_osc: first placement
==============================

The top was placed from its first full synthesis, with the four partitions as blocks from their
placed views. Setup on ``clk`` missed by 13.6 ns. The worst paths ran through gates that drove
0.5 pF, about 2.9 mm of wire, with a slew of 6.5 ns::

    _099738_/Y output (sg13g2_a22oi_1) (498, 2270)
     Wire capacitance: 0.493
    _099738_/Y      2.51    6.48   -3.97 (VIOLATED)

Cause
-----

The cell at (498, 2270) stood in the north strip above ``u_degree1``, and its load in the switch
band 1.9 mm below. The strip above the partitions had open rows, so the placer spread the switch's
logic into them as the switch band filled.

Fix
---

A soft placement blockage then covered the strip above the partitions, because the port buffers
stand there fixed and a hard blockage over them fails the placement check. A later run still found
a register of the AXI4-Lite slave in it, so the strip is now closed by hard blockages over the gaps
between the buffers (pointsman_osc-place-4).

===============================  ==========  ========
Figure                           Before      After
===============================  ==========  ========
Worst setup slack, ``clk``       -13.595     -1.387
Total negative slack             -22886.998  -3223.872
Worst hold slack                 -0.719      -0.732
Other cells in the strip         see below   0
===============================  ==========  ========

Other cells in the strip were not counted before the fix; the path above shows two of them
(``_099738_`` and ``_099442_`` at y = 2268 um). The floorplan check now counts them.
