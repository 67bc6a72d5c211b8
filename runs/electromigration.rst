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

osc_degree, run osc_degree-route-16 (commit a014378), release sign-off osc_degree-signoff-16.

=========  ====  ========  ==========  ==========  =====  ====  ============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  ============================================
Metal1     wire  480,330   0.0531      0.0910      0.584  0     VDD (741.8, 764.1), 0.26 um wide
Via1       via   9,283     0.0408      0.5600      0.073  0     VDD (770.1, 763.6), 4.0 cuts of 0.0361 um2
Via2       via   9,283     0.0408      0.5600      0.073  0     VDD (770.6, 763.6), 4.0 cuts of 0.0361 um2
Via3       via   9,283     0.0408      0.5600      0.073  0     VDD (770.6, 763.6), 4.0 cuts of 0.0361 um2
Metal4     wire  9,882     0.0941      1.2880      0.073  0     VSS (387.6, 1561.1), 1.84 um wide
Via4       via   2,520     0.1423      2.2400      0.064  0     VSS (387.6, 1561.1), 16.0 cuts of 0.0361 um2
Metal5     wire  30,504    0.0702      1.4000      0.050  0     VSS (386.4, 1563.0), 2.00 um wide
TopVia1    via   30,576    0.0246      1.4687      0.017  0     VSS (714.0, 1563.0), 3.0 cuts of 0.1764 um2
TopMetal1  wire  15,204    0.2288      21.0000     0.011  0     VSS (817.3, 1563.0), 4.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  ============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.073          0.0408      0.0202              2.016
Via2     0.073          0.0408      0.0202              2.016
Via3     0.073          0.0408      0.0202              2.016
Via4     0.064          0.1423      0.0809              1.759
TopVia1  0.017          0.0246      0.2591              0.095
=======  =============  ==========  ==================  =============

.. end of table

.. table em-pointsman_osc

pointsman_osc, run pointsman_osc-route-19 (commit a014378), release sign-off pointsman_osc-signoff-11.

=========  ====  ========  ==========  ==========  =====  ====  =============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  =============================================
Metal1     wire  935,730   0.0609      0.0875      0.696  0     VSS (3984.8, 710.6), 0.25 um wide
Via1       via   16,343    0.0731      0.5600      0.130  0     VDD (3838.7, 1054.6), 4.0 cuts of 0.0361 um2
Via2       via   16,343    0.0731      0.5600      0.130  0     VDD (3839.8, 1054.6), 4.0 cuts of 0.0361 um2
Via3       via   16,343    0.0731      0.5600      0.130  0     VDD (3839.8, 1054.6), 4.0 cuts of 0.0361 um2
Metal4     wire  18,261    0.2282      1.2880      0.177  0     VDD (3839.8, 1107.5), 1.84 um wide
Via4       via   5,352     0.4740      2.2400      0.212  0     VDD (3839.8, 1069.7), 16.0 cuts of 0.0361 um2
Metal5     wire  59,638    0.9624      1.4000      0.687  0     VDD (3814.9, 1071.6), 2.00 um wide
TopVia1    via   64,242    0.2474      0.9779      0.253  0     VDD (3804.8, 1071.6), 2.0 cuts of 0.1764 um2
TopMetal1  wire  41,860    16.9500     21.0000     0.807  0     VSS (3795.7, 1052.7), 4.00 um wide
TopVia2    via   24,447    8.6662      12.2500     0.707  0     VSS (3802.3, 1052.7), 3.5 cuts of 0.8100 um2
TopMetal2  wire  24,882    108.3625    123.2000    0.880  0     VDD (3832.2, 1050.8), 22.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  =============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.130          0.0731      0.0202              3.613
Via2     0.130          0.0731      0.0202              3.613
Via3     0.130          0.0731      0.0202              3.613
Via4     0.212          0.4740      0.0809              5.862
TopVia1  0.253          0.2474      0.1725              1.434
TopVia2  0.707          8.6662      9.9225              0.873
=======  =============  ==========  ==================  =============

.. end of table

.. table em-verdict

=============  ==============  ======
Level          Over the limit  Unread
=============  ==============  ======
osc_degree     0               0
pointsman_osc  0               0
=============  ==============  ======

.. end of table

Output of the check on both levels (``make check-em`` in the release sign-off)::

    osc_degree Metal1: worst 10 of 480330 segments
       0.584      0.053 mA of    0.091 mA  VDD 741.795 764.060 to 742.000 763.560, 0.26 um wide
       0.505      0.046 mA of    0.091 mA  VDD 759.405 763.560 to 759.565 763.892, 0.26 um wide
    pointsman_osc Metal1: worst 10 of 935730 segments
       0.696      0.061 mA of    0.087 mA  VSS 3984.765 710.640 to 3984.855 710.215, 0.25 um wide
       0.696      0.063 mA of    0.091 mA  VDD 3961.550 1176.210 to 3961.740 1175.580, 0.26 um wide
    PASS electromigration: 0 failures

Margins
-------

Both levels pass on every layer. The top's TopMetal2 beside the taps reads 0.880 of the limit
and its Metal1 0.696, on a 0.25 um pin segment in the east column. The top's Metal1 passes since
the host pins' region is released after detailed placement; with the region kept, the tree's
buffers for the region lined up along its lower edge, and their pins and the rail of that row
read up to 1.473 times the limit (run pointsman_osc-route-8).

The partition's Metal1 reads 0.572 since its Metal4 supply pairs stand every 36.48 um. With pairs
every 72.96 um (run osc_degree-route-8, release 1.0), one 0.16 um finger of the VSS pin of a cell
beside the SRAM ``u_tx_ram.u_ram`` read 1.018 times the limit: the rail there carried 45 uA
between via stacks 73 um apart, and the IR run's model passed it through the finger. The
current files do not balance at many Metal1 nodes where rails and pin shapes overlap, so a single
pin segment's figure is the solver's share of the rail's current; run record osc_degree-route-9
gives the figures.

``make check-em-bad`` fails on the partition's currents at three times (45 failures), as it must.
