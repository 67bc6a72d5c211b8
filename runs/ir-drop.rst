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

osc_degree: run osc_degree-route-7 (commit 6342dfd), sign-off osc_degree-signoff-6; pointsman_osc: run pointsman_osc-route-3 (commit 33adb77), sign-off pointsman_osc-signoff-3.

=============  ====  ==========  =========  ========  ============  =======================================================  ================
Level          Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25x (%)  Worst node (um)                                          Sources
=============  ====  ==========  =========  ========  ============  =======================================================  ================
osc_degree     VDD   69.8        1.26       0.100     0.125         ``u_tx_framer.b2_hold[14][12]$_DFFE_PP0P_`` (877, 1542)  301 on TopMetal1
osc_degree     VSS   69.8        1.34       0.110     0.138         ``clkbuf_7_8__f_clk`` (883, 586)                         301 on TopMetal1
pointsman_osc  VDD   424.7       10.70      0.890     1.113         ``clkbuf_leaf_1909_clk`` (4339, 1463)                    5 on TopMetal2
pointsman_osc  VSS   424.7       8.55       0.710     0.887         ``clkbuf_leaf_1616_clk`` (4135, 60)                      5 on TopMetal2
=============  ====  ==========  =========  ========  ============  =======================================================  ================

.. end of table

Both levels at 1.25 times peak
------------------------------

.. table ir-sum

====  ==============  =================  =======  =========  ======
Rail  osc_degree (%)  pointsman_osc (%)  Sum (%)  Limit (%)  Result
====  ==============  =================  =======  =========  ======
VDD   0.125           1.113              1.238    2.0        passes
VSS   0.138           0.887              1.025    2.0        passes
====  ==============  =================  =======  =========  ======

.. end of table

Current of each tap
-------------------

Each tap's current is the sum of the currents in the solver's segments that cross the edge of
the tap's 14 um source box, taken from the top run's current file. The five taps of a rail add
up to the rail's whole current (power over 1.2 V), which the script checks to within 2%.

.. table ir-taps

====  ===  ================  =========  ===============
Rail  Tap  Centre (um)       Peak (mA)  1.25x peak (mA)
====  ===  ================  =========  ===============
VDD   1    (464.6, 1088.6)   89.3       111.6
VDD   2    (1394.3, 1088.6)  91.0       113.7
VDD   3    (2207.9, 1088.6)  58.8       73.5
VDD   4    (3021.4, 1088.6)  54.1       67.7
VDD   5    (3951.2, 1088.6)  60.7       75.9
VDD   sum                    353.9      442.4
VSS   1    (444.6, 1088.6)   91.5       114.3
VSS   2    (1374.3, 1088.6)  93.6       117.0
VSS   3    (2187.9, 1088.6)  55.7       69.6
VSS   4    (3001.4, 1088.6)  52.9       66.1
VSS   5    (3931.2, 1088.6)  60.4       75.5
VSS   sum                    353.9      442.4
====  ===  ================  =========  ===============

.. end of table

Misses
------

The sum passes on both rails. The top's own VDD drop is 0.89% at peak against its share of
0.8% (``signoff/pending``), at a clock leaf in the north-east corner of the east column, the
farthest point from the taps. Taps 1 and 2 carry about half as much again as taps 3 to 5 on
each rail, and they set the electromigration misses at the taps. Why the current divides so
unevenly has not been analysed.
