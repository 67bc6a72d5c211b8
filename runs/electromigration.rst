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

osc_degree, run osc_degree-route-7 (commit 6342dfd), sign-off osc_degree-signoff-6.

=========  ====  ========  ==========  ==========  =====  ====  ============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  ============================================
Metal1     wire  466,046   0.0419      0.0560      0.749  0     VSS (829.7, 1236.5), 0.16 um wide
Via1       via   4,656     0.0791      0.5600      0.141  0     VSS (826.9, 585.9), 4.0 cuts of 0.0361 um2
Via2       via   4,656     0.0791      0.5600      0.141  0     VSS (825.4, 585.9), 4.0 cuts of 0.0361 um2
Via3       via   4,656     0.0791      0.5600      0.141  0     VSS (825.4, 585.9), 4.0 cuts of 0.0361 um2
Metal4     wire  5,294     0.1803      1.2880      0.140  0     VSS (314.6, 1598.9), 1.84 um wide
Via4       via   1,588     0.2720      2.2400      0.121  0     VSS (314.6, 1598.9), 16.0 cuts of 0.0361 um2
Metal5     wire  30,278    0.1309      1.4000      0.093  0     VSS (457.1, 1600.8), 2.00 um wide
TopVia1    via   30,358    0.0450      1.4686      0.031  0     VSS (313.5, 1600.8), 3.0 cuts of 0.1764 um2
TopMetal1  wire  15,136    0.2350      10.5000     0.022  0     VSS (666.3, 1600.8), 2.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  ============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.141          0.0791      0.0202              3.914
Via2     0.141          0.0791      0.0202              3.914
Via3     0.141          0.0791      0.0202              3.914
Via4     0.121          0.2720      0.0809              3.364
TopVia1  0.031          0.0450      0.2591              0.174
=======  =============  ==========  ==================  =============

.. end of table

.. table em-pointsman_osc

pointsman_osc, run pointsman_osc-route-3 (commit 33adb77), sign-off pointsman_osc-signoff-3.

=========  ====  ========  ==========  ==========  =====  ====  =============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  =============================================
Metal1     wire  970,773   0.1426      0.0910      1.567  36    VDD (3723.6, 1462.9), 0.26 um wide
Via1       via   10,705    0.2605      0.5600      0.465  0     VDD (4295.7, 1462.9), 4.0 cuts of 0.0361 um2
Via2       via   10,705    0.2605      0.5600      0.465  0     VDD (4295.8, 1462.9), 4.0 cuts of 0.0361 um2
Via3       via   10,705    0.2605      0.5600      0.465  0     VDD (4295.8, 1462.9), 4.0 cuts of 0.0361 um2
Metal4     wire  12,485    0.4361      1.2880      0.339  0     VDD (3931.0, 1062.2), 1.84 um wide
Via4       via   3,993     0.8584      2.2400      0.383  0     VDD (3931.0, 1107.5), 16.0 cuts of 0.0361 um2
Metal5     wire  72,251    0.9384      1.4000      0.670  0     VDD (3929.8, 1109.4), 2.00 um wide
TopVia1    via   84,663    0.1590      0.9775      0.163  0     VSS (3931.8, 1090.5), 2.0 cuts of 0.1764 um2
TopMetal1  wire  44,432    14.9375     10.5000     1.423  8     VSS (1374.3, 1090.5), 2.00 um wide
TopVia2    via   17,605    8.1487      6.1250      1.330  4     VSS (1374.3, 1090.5), 1.8 cuts of 0.8100 um2
TopMetal2  wire  24,494    113.7250    78.4000     1.451  4     VDD (1394.3, 1095.0), 14.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  =============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.465          0.2605      0.0202              12.886
Via2     0.465          0.2605      0.0202              12.886
Via3     0.465          0.2605      0.0202              12.886
Via4     0.383          0.8584      0.0809              10.615
TopVia1  0.163          0.1590      0.1724              0.922
TopVia2  1.330          8.1487      4.9613              1.642
=======  =============  ==========  ==================  =============

.. end of table

.. table em-verdict

=============  ==============  ======
Level          Over the limit  Unread
=============  ==============  ======
osc_degree     0               0
pointsman_osc  52              0
=============  ==============  ======

.. end of table

Output of the check on the top::

    pointsman_osc TopMetal2: worst 10 of 24494 segments
       1.451    113.725 mA of   78.400 mA  VDD 1394.320 1095.000 to 1394.320 1105.000, 14.00 um wide
       1.424    111.650 mA of   78.400 mA  VDD 464.560 1095.000 to 464.560 1105.000, 14.00 um wide
    pointsman_osc worst via if the cut limit is read per um2: Via1 12.886, 0.2605 mA of 0.0202 mA
      at VDD 4295.710 1462.860 to 4295.760 1462.860, 4.0 cuts of 0.0361 um2
    FAIL electromigration: 52 failures

Misses
------

The partition passes, with Metal1 at 0.75 of its limit. The top misses in two
places. TopMetal2, TopVia2 and TopMetal1 next to taps 1 and 2 of each rail carry up to 1.45
times their limit, because the IR run feeds each rail at five 14 um points and these two taps
carry 90 mA of the 354 mA each at peak (see the IR report). A tap spread over a wider pad, or
more TopVia2 cuts and TopMetal1 width under the tap, would share the current out. Metal1 rails
in the north-east corner of the east column carry up to 1.57 times their limit, where the host
pins' logic is packed and the VDD drop is also worst.

Before this run the check counted 301 TopMetal1 segments a rail at the top as unread, where the
channel straps meet a partition's pin through a short piece of strap. It now gives such a
segment the narrowest width of the abutting shapes, so the top's 74 failures were 52 segments
over the limit and 22 lines about unread segments.

``make check-em-bad`` still fails on the partition's currents at three times (698 failures).
