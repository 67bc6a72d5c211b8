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

osc_degree: run osc_degree-route-10 (commit 0b36cc5), release sign-off osc_degree-signoff-12; pointsman_osc: run pointsman_osc-route-11 (commit 0b36cc5), release sign-off pointsman_osc-signoff-7.

=============  ====  ==========  =========  ========  ============  ===========================================================  ================
Level          Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25x (%)  Worst node (um)                                              Sources
=============  ====  ==========  =========  ========  ============  ===========================================================  ================
osc_degree     VDD   69.1        0.76       0.060     0.075         ``u_degree_regs.tx_cal_active[29]$_DFFE_PP0P_`` (904, 1020)  336 on TopMetal1
osc_degree     VSS   69.1        0.62       0.050     0.062         ``clkbuf_leaf_653_clk`` (372, 1583)                          336 on TopMetal1
pointsman_osc  VDD   422.6       6.13       0.510     0.637         ``clkbuf_leaf_1483_clk`` (4191, 19)                          5 on TopMetal2
pointsman_osc  VSS   422.6       4.81       0.400     0.500         ``clkbuf_leaf_203_clk`` (1035, 45)                           5 on TopMetal2
=============  ====  ==========  =========  ========  ============  ===========================================================  ================

.. end of table

Both levels at 1.25 times peak
------------------------------

.. table ir-sum

====  ==============  =================  =======  =========  ======
Rail  osc_degree (%)  pointsman_osc (%)  Sum (%)  Limit (%)  Result
====  ==============  =================  =======  =========  ======
VDD   0.075           0.637              0.712    2.0        passes
VSS   0.062           0.500              0.562    2.0        passes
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
VDD   1    (429.1, 1050.8)   81.9       102.4
VDD   2    (1279.9, 1050.8)  62.1       77.6
VDD   3    (2130.7, 1050.8)  58.9       73.6
VDD   4    (2981.5, 1050.8)  63.8       79.8
VDD   5    (3832.2, 1050.8)  85.5       106.9
VDD   sum                    352.1      440.2
VSS   1    (401.1, 1050.8)   73.0       91.2
VSS   2    (1251.9, 1050.8)  57.7       72.1
VSS   3    (2102.7, 1050.8)  55.1       68.9
VSS   4    (2953.5, 1050.8)  64.1       80.1
VSS   5    (3804.2, 1050.8)  102.3      127.8
VSS   sum                    352.1      440.2
====  ===  ================  =========  ===============

.. end of table

Results
-------

Every drop is within its level's share of 0.8% at peak, and the sum of the two levels at 1.25
times peak is 0.712% on VDD and 0.562% on VSS against 2%. The outer taps (1 and 5) carry more
current than the middle ones, up to 107 mA at 1.25 times peak on VDD and 128 mA on VSS, because
the east column and the switch band's ends draw on them alone. The TopMetal2 straps at those
taps pass their electromigration limit (see the electromigration report). A flat run of both
levels, with the five taps per rail as the only sources, is not built, because no tool here
solves the partitions' grids and the top's grid as one network.
