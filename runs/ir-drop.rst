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

osc_degree: run osc_degree-route-21 (commit f13dd51), release sign-off osc_degree-signoff-21; pointsman_osc: run pointsman_osc-route-24 (commit f13dd51), release sign-off pointsman_osc-signoff-15.

=============  ====  ==========  =========  ========  ============  ===============================  ================
Level          Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25x (%)  Worst node (um)                  Sources
=============  ====  ==========  =========  ========  ============  ===============================  ================
osc_degree     VDD   81.4        0.99       0.080     0.100         ``load_slew12707`` (6, 529)      336 on TopMetal1
osc_degree     VSS   81.4        0.72       0.060     0.075         ``load_slew12707`` (6, 533)      336 on TopMetal1
pointsman_osc  VDD   498.6       6.24       0.520     0.650         ``clkbuf_leaf_51_clk`` (28, 50)  5 on TopMetal2
pointsman_osc  VSS   498.6       5.04       0.420     0.525         ``fanout21892`` (160, 45)        5 on TopMetal2
=============  ====  ==========  =========  ========  ============  ===============================  ================

.. end of table

Both levels at 1.25 times peak
------------------------------

.. table ir-sum

====  ==============  =================  =======  =========  ======
Rail  osc_degree (%)  pointsman_osc (%)  Sum (%)  Limit (%)  Result
====  ==============  =================  =======  =========  ======
VDD   0.100           0.650              0.750    2.0        passes
VSS   0.075           0.525              0.600    2.0        passes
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
VDD   1    (431.1, 1050.8)   98.5       123.1
VDD   2    (1281.9, 1050.8)  73.0       91.2
VDD   3    (2132.7, 1050.8)  69.0       86.3
VDD   4    (2983.5, 1050.8)  74.2       92.7
VDD   5    (3834.2, 1050.8)  100.8      126.0
VDD   sum                    415.4      519.3
VSS   1    (399.1, 1050.8)   85.0       106.3
VSS   2    (1249.9, 1050.8)  67.1       83.9
VSS   3    (2100.7, 1050.8)  64.1       80.1
VSS   4    (2951.5, 1050.8)  73.7       92.1
VSS   5    (3802.2, 1050.8)  125.5      156.9
VSS   sum                    415.5      519.4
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
