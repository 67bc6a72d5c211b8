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

osc_degree: run osc_degree-route-8 (commit 99b056f), sign-off osc_degree-signoff-8; pointsman_osc: run pointsman_osc-route-6 (commit 14c9e44), sign-off pointsman_osc-signoff-4.

=============  ====  ==========  =========  ========  ============  ====================================  ================
Level          Rail  Power (mW)  Drop (mV)  Drop (%)  At 1.25x (%)  Worst node (um)                       Sources
=============  ====  ==========  =========  ========  ============  ====================================  ================
osc_degree     VDD   69.1        1.31       0.110     0.138         ``clkbuf_leaf_671_clk`` (908, 997)    336 on TopMetal1
osc_degree     VSS   69.1        1.17       0.100     0.125         ``rebuffer13584`` (347, 1584)         336 on TopMetal1
pointsman_osc  VDD   423.4       6.56       0.550     0.688         ``clkbuf_leaf_342_clk`` (4189, 1766)  5 on TopMetal2
pointsman_osc  VSS   423.4       5.98       0.500     0.625         ``clkbuf_13_25__f_clk`` (4054, 1769)  5 on TopMetal2
=============  ====  ==========  =========  ========  ============  ====================================  ================

.. end of table

Both levels at 1.25 times peak
------------------------------

.. table ir-sum

====  ==============  =================  =======  =========  ======
Rail  osc_degree (%)  pointsman_osc (%)  Sum (%)  Limit (%)  Result
====  ==============  =================  =======  =========  ======
VDD   0.138           0.688              0.825    2.0        passes
VSS   0.125           0.625              0.750    2.0        passes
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
VDD   1    (429.1, 1050.8)   81.8       102.2
VDD   2    (1279.9, 1050.8)  62.1       77.6
VDD   3    (2130.7, 1050.8)  59.0       73.8
VDD   4    (2981.5, 1050.8)  64.1       80.1
VDD   5    (3832.2, 1050.8)  85.9       107.4
VDD   sum                    352.9      441.1
VSS   1    (401.1, 1050.8)   72.8       91.0
VSS   2    (1251.9, 1050.8)  57.6       72.0
VSS   3    (2102.7, 1050.8)  55.3       69.1
VSS   4    (2953.5, 1050.8)  64.3       80.4
VSS   5    (3804.2, 1050.8)  102.8      128.5
VSS   sum                    352.8      441.0
====  ===  ================  =========  ===============

.. end of table

Misses
------

The sum passes on both rails. The top's own VDD drop is 0.89% at peak against its share of
0.8% (``signoff/pending``), at a clock leaf in the north-east corner of the east column, the
farthest point from the taps. Taps 1 and 2 carry about half as much again as taps 3 to 5 on
each rail, and they set the electromigration misses at the taps. Why the current divides so
unevenly has not been analysed.
