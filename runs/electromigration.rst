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

osc_degree, run osc_degree-route-8 (commit 99b056f), sign-off osc_degree-signoff-8.

=========  ====  ========  ==========  ==========  =====  ====  ============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  ============================================
Metal1     wire  463,046   0.0570      0.0560      1.018  1     VSS (527.7, 380.6), 0.16 um wide
Via1       via   4,747     0.0819      0.5600      0.146  0     VDD (788.8, 1179.4), 4.0 cuts of 0.0361 um2
Via2       via   4,747     0.0819      0.5600      0.146  0     VDD (788.9, 1179.4), 4.0 cuts of 0.0361 um2
Via3       via   4,747     0.0819      0.5600      0.146  0     VDD (788.9, 1179.4), 4.0 cuts of 0.0361 um2
Metal4     wire  5,370     0.1746      1.2880      0.136  0     VSS (387.6, 1561.1), 1.84 um wide
Via4       via   1,606     0.2530      2.2400      0.113  0     VSS (387.6, 1561.1), 16.0 cuts of 0.0361 um2
Metal5     wire  30,498    0.1175      1.4000      0.084  0     VSS (386.4, 1563.0), 2.00 um wide
TopVia1    via   30,576    0.0400      1.4687      0.027  0     VSS (605.6, 1563.0), 3.0 cuts of 0.1764 um2
TopMetal1  wire  15,204    0.2756      21.0000     0.013  0     VSS (817.3, 1563.0), 4.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  ============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.146          0.0819      0.0202              4.050
Via2     0.146          0.0819      0.0202              4.050
Via3     0.146          0.0819      0.0202              4.050
Via4     0.113          0.2530      0.0809              3.129
TopVia1  0.027          0.0400      0.2591              0.155
=======  =============  ==========  ==================  =============

.. end of table

.. table em-pointsman_osc

pointsman_osc, run pointsman_osc-route-6 (commit 14c9e44), sign-off pointsman_osc-signoff-4.

=========  ====  ========  ==========  ==========  =====  ====  =============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  =============================================
Metal1     wire  985,044   0.1298      0.0910      1.426  6     VSS (3863.2, 1769.5), 0.26 um wide
Via1       via   16,343    0.1779      0.5600      0.318  0     VSS (4076.6, 1769.0), 4.0 cuts of 0.0361 um2
Via2       via   16,343    0.1779      0.5600      0.318  0     VSS (4076.9, 1769.0), 4.0 cuts of 0.0361 um2
Via3       via   16,343    0.1779      0.5600      0.318  0     VSS (4076.9, 1769.0), 4.0 cuts of 0.0361 um2
Metal4     wire  18,261    0.2282      1.2880      0.177  0     VDD (3839.8, 1107.5), 1.84 um wide
Via4       via   5,352     0.4320      2.2400      0.193  0     VDD (3839.8, 1069.7), 16.0 cuts of 0.0361 um2
Metal5     wire  59,638    0.9605      1.4000      0.686  0     VDD (3814.9, 1071.6), 2.00 um wide
TopVia1    via   64,242    0.2467      0.9779      0.252  0     VDD (3804.8, 1071.6), 2.0 cuts of 0.1764 um2
TopMetal1  wire  41,860    16.9250     21.0000     0.806  0     VSS (3795.7, 1052.7), 4.00 um wide
TopVia2    via   24,447    8.5962      12.2500     0.702  0     VSS (3802.3, 1052.7), 3.5 cuts of 0.8100 um2
TopMetal2  wire  24,882    107.4125    123.2000    0.872  0     VDD (3832.2, 1050.8), 22.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  =============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.318          0.1779      0.0202              8.799
Via2     0.318          0.1779      0.0202              8.799
Via3     0.318          0.1779      0.0202              8.799
Via4     0.193          0.4320      0.0809              5.342
TopVia1  0.252          0.2467      0.1725              1.430
TopVia2  0.702          8.5962      9.9225              0.866
=======  =============  ==========  ==================  =============

.. end of table

.. table em-verdict

=============  ==============  ======
Level          Over the limit  Unread
=============  ==============  ======
osc_degree     1               0
pointsman_osc  6               0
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
