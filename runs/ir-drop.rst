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

osc_degree: run osc_degree-route-22 (commit 6705dfd), sign-off osc_degree-signoff-23 (commit 92d5600); pointsman_osc: run pointsman_osc-route-26 (commit 6705dfd), sign-off pointsman_osc-signoff-17 (commit 92d5600).

=============  ====  ==========  =========  ========  ============  ===========================================================================  ================
Level          Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25x (%)  Worst node (um)                                                              Sources
=============  ====  ==========  =========  ========  ============  ===========================================================================  ================
osc_degree     VDD   82.0        1.10       0.090     0.112         ``load_slew16813`` (6, 529)                                                  336 on TopMetal1
osc_degree     VSS   82.0        0.79       0.070     0.088         ``rebuffer6754`` (108, 533)                                                  336 on TopMetal1
pointsman_osc  VDD   500.8       6.24       0.520     0.650         ``u_switch.g_degree[2].u_ingress.u_writer.e_words[200]$_DFFE_PP_`` (18, 19)  5 on TopMetal2
pointsman_osc  VSS   500.8       4.96       0.410     0.512         ``u_switch.u_scheduler.stage1_data[56]$_DFF_P_`` (1031, 15)                  5 on TopMetal2
=============  ====  ==========  =========  ========  ============  ===========================================================================  ================

.. end of table

Both levels at 1.25 times peak
------------------------------

.. table ir-sum

====  ==============  =================  =======  =========  ======
Rail  osc_degree (%)  pointsman_osc (%)  Sum (%)  Limit (%)  Result
====  ==============  =================  =======  =========  ======
VDD   0.112           0.650              0.762    2.0        passes
VSS   0.088           0.512              0.600    2.0        passes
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
VDD   1    (431.1, 1050.8)   99.0       123.7
VDD   2    (1281.9, 1050.8)  73.3       91.6
VDD   3    (2132.7, 1050.8)  69.3       86.7
VDD   4    (2983.5, 1050.8)  74.5       93.1
VDD   5    (3834.2, 1050.8)  101.2      126.5
VDD   sum                    417.3      521.6
VSS   1    (399.1, 1050.8)   85.4       106.8
VSS   2    (1249.9, 1050.8)  67.5       84.3
VSS   3    (2100.7, 1050.8)  64.4       80.5
VSS   4    (2951.5, 1050.8)  74.0       92.5
VSS   5    (3802.2, 1050.8)  126.0      157.5
VSS   sum                    417.3      521.6
====  ===  ================  =========  ===============

.. end of table

Results
-------

Every drop is within its level's share of 0.8% at peak, and the sum of the two levels at 1.25
times peak is 0.762% on VDD and 0.600% on VSS against 2%. The outer taps (1 and 5) carry more
current than the middle ones, up to 126.5 mA at 1.25 times peak on VDD and 157.5 mA on VSS, because
the east column and the switch band's ends draw on them alone. The TopMetal2 straps at those
taps pass their electromigration limit (see the electromigration report). A flat run of both
levels, with the five taps per rail as the only sources, is not built, because no tool here
solves the partitions' grids and the top's grid as one network.
