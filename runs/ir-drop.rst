IR drop of both levels
======================

Each level's sign-off IR run is a static analysis at the power of the testbench's workload,
which is the specification's peak. The drop scales with the current, so the tables give it at
1.25 times peak by multiplying by 1.25. ``make reports`` reads the IR logs, the voltage and
current files and the sources of each run, and writes the tables below.

The partition is fed at the points where the top's TopVia2 land on its TopMetal1 straps, which
``make power-sources`` copies into its sign-off configuration. The top is fed at its five
TopMetal2 taps per rail on the die's east-west centre line, and it sees the four partitions as
loads at their landing points. The two levels' drops add, so their sum at 1.25 times peak is
held to 2%. That sum is an estimate, because current that flows along a partition's TopMetal1
from one landing to another belongs to neither run.

Drop of each level
------------------

.. table ir-levels

osc_degree: run osc_degree-route-8 (commit 99b056f), release sign-off osc_degree-signoff-9; pointsman_osc: run pointsman_osc-route-9 (commit 433f1eb), release sign-off pointsman_osc-signoff-5.

=============  ====  ==========  =========  ========  ============  ===============================================================  ================
Level          Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25x (%)  Worst node (um)                                                  Sources
=============  ====  ==========  =========  ========  ============  ===============================================================  ================
osc_degree     VDD   69.1        1.31       0.110     0.138         ``clkbuf_leaf_671_clk`` (908, 997)                               336 on TopMetal1
osc_degree     VSS   69.1        1.17       0.100     0.125         ``rebuffer13584`` (347, 1584)                                    336 on TopMetal1
pointsman_osc  VDD   422.7       6.04       0.500     0.625         ``u_switch.u_scheduler.tag_client[2][14]$_DFF_PP0_`` (4185, 19)  5 on TopMetal2
pointsman_osc  VSS   422.7       4.77       0.400     0.500         ``clkbuf_leaf_1804_clk`` (1173, 45)                              5 on TopMetal2
=============  ====  ==========  =========  ========  ============  ===============================================================  ================

.. end of table

Both levels at 1.25 times peak
------------------------------

.. table ir-sum

====  ==============  =================  =======  =========  ======
Rail  osc_degree (%)  pointsman_osc (%)  Sum (%)  Limit (%)  Result
====  ==============  =================  =======  =========  ======
VDD   0.138           0.625              0.762    2.0        passes
VSS   0.125           0.500              0.625    2.0        passes
====  ==============  =================  =======  =========  ======

.. end of table

Current of each tap
-------------------

Each tap's current is the sum of the currents in the solver's segments that cross the edge of
the tap's 22 um source box, taken from the top run's current file. The five taps of a rail add
up to the rail's whole current (power over 1.2 V), which the script checks to within 2%.

.. table ir-taps

====  ===  ================  =========  ===============
Rail  Tap  Centre (um)       Peak (mA)  1.25x peak (mA)
====  ===  ================  =========  ===============
VDD   1    (429.1, 1050.8)   81.7       102.1
VDD   2    (1279.9, 1050.8)  62.0       77.5
VDD   3    (2130.7, 1050.8)  58.9       73.7
VDD   4    (2981.5, 1050.8)  63.9       79.9
VDD   5    (3832.2, 1050.8)  85.7       107.2
VDD   sum                    352.2      440.3
VSS   1    (401.1, 1050.8)   72.7       90.9
VSS   2    (1251.9, 1050.8)  57.6       71.9
VSS   3    (2102.7, 1050.8)  55.2       69.0
VSS   4    (2953.5, 1050.8)  64.2       80.3
VSS   5    (3804.2, 1050.8)  102.5      128.2
VSS   sum                    352.2      440.3
====  ===  ================  =========  ===============

.. end of table

Results
-------

Every drop is within its level's share of 0.8% at peak, and the sum of the two levels at 1.25
times peak is 0.762% on VDD and 0.625% on VSS against 2%. The outer taps (1 and 5) carry more
current than the middle ones, up to 107 mA at 1.25 times peak on VDD and 128 mA on VSS, because
the east column and the switch band's ends draw on them alone. The TopMetal2 straps at those
taps pass their electromigration limit (see the electromigration report). A flat run of both
levels, with the five taps per rail as the only sources, is not built, because no tool here
solves the partitions' grids and the top's grid as one network.
