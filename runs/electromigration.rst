Electromigration of both levels
===============================

``make reports`` runs ``scripts/check_em.py`` on the supply currents of each level's sign-off IR
run and writes the tables below. Every supply wire and via is held to 70% of half its LEF DC
limit at 1.25 times the peak currents. A routing layer's limit is per um of the width of the
shape that carries the segment. A cut layer's value is taken per cut and shared among the
solver's segments that meet the same via, as the specification's electromigration section
explains. The second table of each level gives the same vias under the per-um2 reading.

The partition's figures come from its own IR run, fed at the top grid's TopVia2 landings. The
top's run sees each partition through its abstract, so the partitions' own grids are not in the
top's figures, and current that flows through a partition's TopMetal1 from one landing to
another belongs to neither run. The top's figures are therefore an estimate for the straps that
cross the partitions.

Results
-------

.. table em-osc_degree

osc_degree, run osc_degree-route-21 (commit f13dd51), release sign-off osc_degree-signoff-21.

=========  ====  ========  ==========  ==========  =====  ====  ============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  ============================================
Metal1     wire  479,374   0.0510      0.0822      0.620  0     VSS (239.9, 835.9), 0.23 um wide
Via1       via   9,283     0.0578      0.5600      0.103  0     VDD (40.9, 529.2), 4.0 cuts of 0.0361 um2
Via2       via   9,283     0.0578      0.5600      0.103  0     VDD (41.0, 529.2), 4.0 cuts of 0.0361 um2
Via3       via   9,283     0.0578      0.5600      0.103  0     VDD (41.0, 529.2), 4.0 cuts of 0.0361 um2
Metal4     wire  9,882     0.0977      1.2880      0.076  0     VSS (387.6, 1561.1), 1.84 um wide
Via4       via   2,520     0.1434      2.2400      0.064  0     VSS (387.6, 1561.1), 16.0 cuts of 0.0361 um2
Metal5     wire  30,504    0.0661      1.4000      0.047  0     VSS (421.7, 1563.0), 2.00 um wide
TopVia1    via   30,576    0.0267      1.4687      0.018  0     VSS (497.0, 1563.0), 3.0 cuts of 0.1764 um2
TopMetal1  wire  15,204    0.2390      21.0000     0.011  0     VSS (817.3, 1449.6), 4.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  ============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.103          0.0578      0.0202              2.859
Via2     0.103          0.0578      0.0202              2.859
Via3     0.103          0.0578      0.0202              2.859
Via4     0.064          0.1434      0.0809              1.773
TopVia1  0.018          0.0267      0.2591              0.103
=======  =============  ==========  ==================  =============

.. end of table

.. table em-pointsman_osc

pointsman_osc, run pointsman_osc-route-24 (commit f13dd51), release sign-off pointsman_osc-signoff-15.

=========  ====  ========  ==========  ==========  =====  ====  =============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  =============================================
Metal1     wire  926,885   0.0947      0.0910      1.040  1     VDD (3950.6, 1077.9), 0.26 um wide
Via1       via   16,343    0.0737      0.5600      0.132  0     VDD (3839.6, 1062.2), 4.0 cuts of 0.0361 um2
Via2       via   16,343    0.0737      0.5600      0.132  0     VDD (3839.8, 1062.2), 4.0 cuts of 0.0361 um2
Via3       via   16,343    0.0737      0.5600      0.132  0     VDD (3839.8, 1062.2), 4.0 cuts of 0.0361 um2
Metal4     wire  18,261    0.2549      1.2880      0.198  0     VDD (3839.8, 1062.2), 1.84 um wide
Via4       via   5,352     0.5603      2.2400      0.250  0     VDD (3839.8, 1069.7), 16.0 cuts of 0.0361 um2
Metal5     wire  59,638    1.0739      1.4000      0.767  0     VDD (3814.9, 1071.6), 2.00 um wide
TopVia1    via   64,242    0.2741      0.9779      0.280  0     VDD (3804.8, 1071.6), 2.0 cuts of 0.1764 um2
TopMetal1  wire  44,548    15.8875     21.0000     0.757  0     VSS (3793.7, 1052.7), 4.00 um wide
TopVia2    via   29,914    8.3400      16.3333     0.511  0     VSS (3802.3, 1052.7), 4.7 cuts of 0.8100 um2
TopMetal2  wire  33,168    126.0000    145.6000    0.865  0     VDD (3834.2, 1050.8), 26.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  =============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.132          0.0737      0.0202              3.646
Via2     0.132          0.0737      0.0202              3.646
Via3     0.132          0.0737      0.0202              3.646
Via4     0.250          0.5603      0.0809              6.928
TopVia1  0.280          0.2741      0.1725              1.589
TopVia2  0.511          8.3400      13.2300             0.630
=======  =============  ==========  ==================  =============

.. end of table

.. table em-verdict

=============  ==============  ======
Level          Over the limit  Unread
=============  ==============  ======
osc_degree     0               0
pointsman_osc  1               0
=============  ==============  ======

.. end of table

Output of the check on both levels (``make check-em`` in the release sign-off)::

    osc_degree Metal1: worst 10 of 479374 segments
       0.620      0.051 mA of    0.082 mA  VSS 239.925 835.875 to 240.105 835.380, 0.23 um wide
       0.474      0.073 mA of    0.154 mA  VSS 451.390 306.180 to 451.530 306.180, 0.44 um wide
    pointsman_osc Metal1: worst 10 of 926885 segments
       1.040      0.095 mA of    0.091 mA  VDD 3950.590 1077.920 to 3950.750 1077.300, 0.26 um wide
       0.856      0.078 mA of    0.091 mA  VDD 3920.700 1039.165 to 3920.830 1039.500, 0.26 um wide
    pointsman_osc balance: 0.0947 mA in VDD 3950.590 1077.920 to 3950.750 1077.300, other branches 0.0053 mA at its start and 0.0947 mA at its end
    FAIL electromigration: 1 failures

Margins
-------

The partition passes on every layer. The top fails on one Metal1 segment, a 0.26 um VDD pin
segment among ``sg13g2_o21ai_1`` cells of the queue manager in the east column, at 1.040 of the
limit. The IR run's current file gives it 0.0947 mA while the other branches at its start node
carry 0.0053 mA, so the file does not balance there and the figure is not a current that the
network can carry. The check takes it as given, and the miss is listed as
``electromigration-pointsman_osc``. The next worst top Metal1 segment reads 0.856, and the
TopMetal2 strap beside the east tap 0.865. The top's Metal1 stays clear of the host pins' region
since that region is released after detailed placement; with the region kept, the tree's
buffers for the region lined up along its lower edge, and their pins and the rail of that row
read up to 1.473 times the limit (run pointsman_osc-route-8).

The partition's Metal1 reads 0.620 with its Metal4 supply pairs every 36.48 um. With pairs
every 72.96 um (run osc_degree-route-8, release 1.0), one 0.16 um finger of the VSS pin of a cell
beside the SRAM ``u_tx_ram.u_ram`` read 1.018 times the limit: the rail there carried 45 uA
between via stacks 73 um apart, and the IR run's model passed it through the finger. The
current files do not balance at many Metal1 nodes where rails and pin shapes overlap, so a single
pin segment's figure is the solver's share of the rail's current; run record osc_degree-route-9
gives the figures.

``make check-em-bad`` fails on the partition's currents at three times (45 failures), as it must.
