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

osc_degree: run osc_degree-route-16 (commit a014378), release sign-off osc_degree-signoff-16; pointsman_osc: run pointsman_osc-route-19 (commit a014378), release sign-off pointsman_osc-signoff-11.

=============  ====  ==========  =========  ========  ============  ============================================================  ================
Level          Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25x (%)  Worst node (um)                                               Sources
=============  ====  ==========  =========  ========  ============  ============================================================  ================
osc_degree     VDD   69.1        0.78       0.070     0.088         ``u_degree_regs.tx_cal_active[176]$_DFFE_PP0P_`` (903, 1224)  336 on TopMetal1
osc_degree     VSS   69.1        0.58       0.050     0.062         ``clkbuf_leaf_627_clk`` (452, 1592)                           336 on TopMetal1
pointsman_osc  VDD   426.9       6.07       0.510     0.637         ``clkbuf_14_0__f_clk`` (23, 260)                              5 on TopMetal2
pointsman_osc  VSS   426.9       4.76       0.400     0.500         ``_087865_`` (1062, 113)                                      5 on TopMetal2
=============  ====  ==========  =========  ========  ============  ============================================================  ================

.. end of table

Both levels at 1.25 times peak
------------------------------

.. table ir-sum

====  ==============  =================  =======  =========  ======
Rail  osc_degree (%)  pointsman_osc (%)  Sum (%)  Limit (%)  Result
====  ==============  =================  =======  =========  ======
VDD   0.088           0.637              0.725    2.0        passes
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
VDD   1    (429.1, 1050.8)   82.4       103.0
VDD   2    (1279.9, 1050.8)  62.6       78.2
VDD   3    (2130.7, 1050.8)  59.5       74.4
VDD   4    (2981.5, 1050.8)  64.5       80.6
VDD   5    (3832.2, 1050.8)  86.7       108.4
VDD   sum                    355.7      444.6
VSS   1    (401.1, 1050.8)   73.4       91.7
VSS   2    (1251.9, 1050.8)  58.1       72.6
VSS   3    (2102.7, 1050.8)  55.8       69.8
VSS   4    (2953.5, 1050.8)  64.8       81.0
VSS   5    (3804.2, 1050.8)  103.6      129.5
VSS   sum                    355.7      444.6
====  ===  ================  =========  ===============

.. end of table

Results
-------

Every drop is within its level's share of 0.8% at peak, and the sum of the two levels at 1.25
times peak is 0.725% on VDD and 0.562% on VSS against 2%. The outer taps (1 and 5) carry more
current than the middle ones, up to 108 mA at 1.25 times peak on VDD and 130 mA on VSS, because
the east column and the switch band's ends draw on them alone. The TopMetal2 straps at those
taps pass their electromigration limit (see the electromigration report). A flat run of both
levels, with the five taps per rail as the only sources, is not built, because no tool here
solves the partitions' grids and the top's grid as one network.
