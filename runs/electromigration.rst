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

osc_degree, run osc_degree-route-22 (commit 6705dfd), sign-off osc_degree-signoff-23 (commit 92d5600).

=========  ====  ========  ==========  ==========  =====  ====  ============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  ============================================
Metal1     wire  471,757   0.0684      0.0910      0.752  0     VDD (390.4, 529.0), 0.26 um wide
Via1       via   9,283     0.0601      0.5600      0.107  0     VDD (77.4, 536.8), 4.0 cuts of 0.0361 um2
Via2       via   9,283     0.0601      0.5600      0.107  0     VDD (77.5, 536.8), 4.0 cuts of 0.0361 um2
Via3       via   9,283     0.0601      0.5600      0.107  0     VDD (77.5, 536.8), 4.0 cuts of 0.0361 um2
Metal4     wire  9,882     0.1031      1.2880      0.080  0     VSS (387.6, 1561.1), 1.84 um wide
Via4       via   2,520     0.1540      2.2400      0.069  0     VSS (387.6, 1561.1), 16.0 cuts of 0.0361 um2
Metal5     wire  30,504    0.0713      1.4000      0.051  0     VSS (386.4, 1563.0), 2.00 um wide
TopVia1    via   30,576    0.0265      1.4687      0.018  0     VSS (497.0, 1563.0), 3.0 cuts of 0.1764 um2
TopMetal1  wire  15,204    0.2409      21.0000     0.011  0     VSS (817.3, 164.4), 4.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  ============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.107          0.0601      0.0202              2.974
Via2     0.107          0.0601      0.0202              2.974
Via3     0.107          0.0601      0.0202              2.974
Via4     0.069          0.1540      0.0809              1.904
TopVia1  0.018          0.0265      0.2591              0.102
=======  =============  ==========  ==================  =============

.. end of table

.. table em-pointsman_osc

pointsman_osc, run pointsman_osc-route-26 (commit 6705dfd), sign-off pointsman_osc-signoff-17 (commit 92d5600).

=========  ====  ========  ==========  ==========  =====  ====  =============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  =============================================
Metal1     wire  936,119   0.0830      0.0910      0.912  0     VSS (3895.3, 899.3), 0.26 um wide
Via1       via   16,343    0.0711      0.5600      0.127  0     VDD (3839.6, 1107.5), 4.0 cuts of 0.0361 um2
Via2       via   16,343    0.0711      0.5600      0.127  0     VDD (3839.8, 1107.5), 4.0 cuts of 0.0361 um2
Via3       via   16,343    0.0711      0.5600      0.127  0     VDD (3839.8, 1107.5), 4.0 cuts of 0.0361 um2
Metal4     wire  18,261    0.2546      1.2880      0.198  0     VDD (3839.8, 1024.4), 1.84 um wide
Via4       via   5,352     0.5414      2.2400      0.242  0     VDD (3839.8, 1069.7), 16.0 cuts of 0.0361 um2
Metal5     wire  59,638    1.0805      1.4000      0.772  0     VDD (3814.9, 1071.6), 2.00 um wide
TopVia1    via   64,242    0.2757      0.9779      0.282  0     VDD (3804.8, 1071.6), 2.0 cuts of 0.1764 um2
TopMetal1  wire  44,548    15.9750     21.0000     0.761  0     VSS (3793.7, 1052.7), 4.00 um wide
TopVia2    via   29,914    8.3737      16.3333     0.513  0     VSS (3802.3, 1052.7), 4.7 cuts of 0.8100 um2
TopMetal2  wire  33,168    126.5000    145.6000    0.869  0     VDD (3834.2, 1050.8), 26.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  =============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.127          0.0711      0.0202              3.519
Via2     0.127          0.0711      0.0202              3.519
Via3     0.127          0.0711      0.0202              3.519
Via4     0.242          0.5414      0.0809              6.695
TopVia1  0.282          0.2757      0.1725              1.598
TopVia2  0.513          8.3737      13.2300             0.633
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

Output of the check on both levels (``make check-em`` on the sign-off runs in the tables above,
first lines of each level's Metal1 list)::

    osc_degree Metal1: worst 10 of 471757 segments
       0.752      0.068 mA of    0.091 mA  VDD 390.395 528.967 to 390.585 529.200, 0.26 um wide
    pointsman_osc Metal1: worst 10 of 936119 segments
       0.912      0.083 mA of    0.091 mA  VSS 3895.325 899.330 to 3895.500 899.640, 0.26 um wide
    PASS electromigration: 0 failures

Margins
-------

Both levels pass on every layer. The top's worst figures are a 0.26 um VSS pin segment in the
east column on Metal1 (0.912), the TopMetal2 strap beside the east tap (0.869, 126.5 mA against
145.6 mA), Metal5 (0.772) and TopMetal1 (0.761). The top's Metal1 stays clear of the host pins'
region since that region is released after detailed placement; with the region kept, the tree's
buffers for the region lined up along its lower edge, and their pins and the rail of that row
read up to 1.473 times the limit (run pointsman_osc-route-8).

The partition's Metal1 reads 0.752 with its Metal4 supply pairs every 36.48 um. The current
files do not balance at many Metal1 nodes where rails and pin shapes overlap, so a single pin
segment's figure is the solver's share of the rail's current; run record osc_degree-route-9
gives the figures, and the check prints the balance beside any segment over its limit.

``make check-em-bad`` fails on the partition's currents at three times (45 failures), as it must.
