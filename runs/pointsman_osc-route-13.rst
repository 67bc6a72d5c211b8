pointsman_osc: routed slews repaired before routing
===================================================

These runs took the fitted wire estimates of run osc_degree-route-11 to the top (values fitted
to the extraction of run pointsman_osc-route-11) and moved the repair of the routed slew limit
(0.50 ns) ahead of detailed routing, each from the flow of run pointsman_osc-route-12 with the
changes named below, over a partition built by the same flow.

The cause
---------

Before the routed repair of run pointsman_osc-route-11, setup stood at -1.188 ns and 22,147 pins
were over 0.50 ns; the repair then found 5,882 slew violations and inserted 4,772 buffers, and the
ECO rounds began at -2.087 ns. The flow had seen neither before routing. Its estimates used the
platform's correlation values (0.173 fF/um for signal wires, where the top's extraction gives
0.218 fF/um of Steiner length, 0.086 fF/um on Metal5 against 0.158, 2 ohm a cut against the
LEF's 20) with no corner's capacitance scale, and no repair before routing held slews to the
routed limit. The layout of run pointsman_osc-route-11, timed three ways at the slow corner:

======================================  ==========  ==================
Parasitics                              Setup (ns)  Pins over 0.50 ns
======================================  ==========  ==================
Platform values, after the tree         +0.374      17,312
Fitted values, after the tree           -0.413      24,896
Platform values, global routes          -0.878      16,381
Fitted values, global routes            -0.761      20,505
Extraction of the routed wires          -1.188      22,147
======================================  ==========  ==================

The runs
--------

Slews held at placement and global route (run pointsman_osc-route-13)
    Global route kept a setup margin of 0.15 ns. The routed layout met setup before its repair
    (+0.036 ns) with 442 pins over 0.50 ns, and the routed repair added 221 cells. But global
    placement inserted 8,440 buffers in 6,192 nets, the repairs after it, which did not hold the
    limit, undid part of them (21,061 pins over 0.50 ns after detailed placement), and global
    route's repair inserted 4,776 buffers for slews and 4,288 for setup and resized 13,882 cells:
    96,910 cells and 1,780,685 um2, about 75.8% routed, over the layout report's band.

Slews held in every stage
    Timing-driven global placement grew the cells by 17.6% where it had grown them by 8.7%, and
    the run was stopped after the tree at 97,484 cells.

Slews held at global route alone, setup margin 0 there (run pointsman_osc-groute-8)
    Global route's setup repair took slack from -0.017 ns to -0.025 ns and inserted 3,051 buffers
    and resized 8,507 cells, since before detailed routing the repair sizes every cell for the
    ends that fail; 95,421 cells after global route. Stopped.

Slews held at global route alone, no setup repair there (run pointsman_osc-route-14)
    The global route's repair found 3,873 slew violations and 2,176 nets near the limit, and
    inserted 4,949 buffers in 4,812 nets. Routed setup before repair was -0.766 ns with 562 pins
    over 0.50 ns; the routed repair found 269 slew violations and inserted 165 buffers, and the ECO
    resized 25 cells for 52 ends. The top met setup by 0.011 ns in the flow with 1,744,212 um2 of
    cells, about 74.2% routed, 0.2 points over the band. The tree's repair, with 0.15 ns of setup
    margin on the fitted estimates, had resized 15,251 cells for six failing ends and stood 33,000
    um2 over run pointsman_osc-route-12.

Slews held from detailed placement on
    Detailed placement's repair inserted 6,309 buffers for 5,725 violations, then setup repair
    with ideal clocks inserted 5,631 more and resized 37,028 cells: 1,760,186 um2 before the tree.
    Stopped.

::

    [INFO RSZ-9914] 2176 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0034] Found 3873 slew violations.
    [INFO RSZ-0038] Inserted 4949 buffers in 4812 nets.
    repair: slow corner setup wns -0.766 ns, tns -44.816 ns, hold wns 0.206 ns, tns 0.000 ns
    repair: 562 pins over the routed slew limit of 0.50 ns
    [INFO RSZ-0034] Found 269 slew violations.
    [INFO RSZ-0038] Inserted 165 buffers in 164 nets.
    eco: slow corner setup wns 0.011 ns, tns 0.000 ns, hold wns 0.317 ns, tns 0.000 ns
    final: 93736 cells without fill, 1744212 um2 of cells, utilization 91.5%

==================================  ============  ===========  ==========  ===========
Figure                              route-12      route-13     groute-8    route-14
==================================  ============  ===========  ==========  ===========
Cells after the tree                85,341        87,531       87,141      87,904
Setup after the tree, slow (ns)     +0.384        +0.383       +0.386      +0.359
Cells after global route            86,497        96,678       95,421      93,536
Overflow, last pass / after repair  131 / 264     565 / 693    222 / 556   591 / 711
Routed setup before repair (ns)     -0.753        +0.036       not routed  -0.766
Pins over 0.50 ns, routed           not counted   442          not routed  562
Routed repair: slews, buffers       4,940, 3,800  not counted  not routed  269, 165
Flow setup, slow (ns)               +0.097        +0.062       not routed  +0.011
Cell area (um2)                     1,707,942     1,780,685    not routed  1,744,212
Routed utilization                  72.68%        about 75.8%  not routed  about 74.2%
==================================  ============  ===========  ==========  ===========

Run pointsman_osc-route-14 is the flow kept, with the changes of run pointsman_osc-route-15 that
bring the top back into its band. The utilization figures marked "about" scale the cell area by
that of run pointsman_osc-route-12, whose layout report gave 72.68%; the layout report was not run
on them.
