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

osc_degree, run osc_degree-route-8 (commit 99b056f), release sign-off osc_degree-signoff-9.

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

pointsman_osc, run pointsman_osc-route-9 (commit 433f1eb), release sign-off pointsman_osc-signoff-5.

=========  ====  ========  ==========  ==========  =====  ====  =============================================
Layer      Kind  Segments  Worst (mA)  Limit (mA)  Ratio  Over  Worst place
=========  ====  ========  ==========  ==========  =====  ====  =============================================
Metal1     wire  979,964   0.0739      0.0910      0.812  0     VDD (4035.3, 858.5), 0.26 um wide
Via1       via   16,343    0.0634      0.5600      0.113  0     VDD (3876.0, 1258.7), 4.0 cuts of 0.0361 um2
Via2       via   16,343    0.0634      0.5600      0.113  0     VDD (3876.2, 1258.7), 4.0 cuts of 0.0361 um2
Via3       via   16,343    0.0634      0.5600      0.113  0     VDD (3876.2, 1258.7), 4.0 cuts of 0.0361 um2
Metal4     wire  18,261    0.2309      1.2880      0.179  0     VDD (3839.8, 1107.5), 1.84 um wide
Via4       via   5,352     0.4266      2.2400      0.190  0     VDD (3839.8, 1069.7), 16.0 cuts of 0.0361 um2
Metal5     wire  59,638    0.9593      1.4000      0.685  0     VDD (3814.9, 1071.6), 2.00 um wide
TopVia1    via   64,242    0.2464      0.9779      0.252  0     VDD (3804.8, 1071.6), 2.0 cuts of 0.1764 um2
TopMetal1  wire  41,860    16.8875     21.0000     0.804  0     VSS (3795.7, 1052.7), 4.00 um wide
TopVia2    via   24,447    8.5775      12.2500     0.700  0     VSS (3802.3, 1052.7), 3.5 cuts of 0.8100 um2
TopMetal2  wire  24,882    107.1625    123.2000    0.870  0     VDD (3832.2, 1050.8), 22.00 um wide
=========  ====  ========  ==========  ==========  =====  ====  =============================================

The same vias with the cut layer's value read per um2 of cut:

=======  =============  ==========  ==================  =============
Layer    Ratio per cut  Worst (mA)  Limit per um2 (mA)  Ratio per um2
=======  =============  ==========  ==================  =============
Via1     0.113          0.0634      0.0202              3.136
Via2     0.113          0.0634      0.0202              3.136
Via3     0.113          0.0634      0.0202              3.136
Via4     0.190          0.4266      0.0809              5.276
TopVia1  0.252          0.2464      0.1725              1.428
TopVia2  0.700          8.5775      9.9225              0.864
=======  =============  ==========  ==================  =============

.. end of table

.. table em-verdict

=============  ==============  ======
Level          Over the limit  Unread
=============  ==============  ======
osc_degree     1               0
pointsman_osc  0               0
=============  ==============  ======

.. end of table

Output of the check on both levels (``make check-em`` in the release sign-off)::

    osc_degree Metal1: worst 10 of 463046 segments
       1.018      0.057 mA of    0.056 mA  VSS 527.695 380.552 to 527.695 382.220, 0.16 um wide
       0.767      0.070 mA of    0.091 mA  VDD 582.040 1209.600 to 582.255 1209.150, 0.26 um wide
    pointsman_osc Metal1: worst 10 of 979964 segments
       0.812      0.074 mA of    0.091 mA  VDD 4035.345 858.520 to 4035.555 858.060, 0.26 um wide
       0.799      0.073 mA of    0.091 mA  VSS 3948.055 537.200 to 3948.300 536.760, 0.26 um wide
    FAIL electromigration: 1 failures

Misses
------

The top passes on every layer, its TopMetal2 beside the taps at 0.870 of the limit. Its Metal1
passes at 0.812 since the host pins' region is released after detailed placement; with the
region kept, the tree's buffers for the region lined up along its lower edge, and their pins and
the rail of that row read up to 1.473 times the limit (run pointsman_osc-route-8).

The partition misses on one segment, a 0.16 um finger of the VSS pin of ``_57318_``
(``sg13g2_a21o_1``, beside the SRAM ``u_tx_ram.u_ram``), at 1.018 times the limit. The cell
itself draws 0.08 uW. The 45.3 uA that enters the IR run's network at that node matches, to 1%,
the SRAM's own 44.8 uA, so the figure looks like the IR run's placement of the macro's current
and not a current that the layout carries there. This has not been confirmed, and the segment
is listed in ``signoff/pending``.

``make check-em-bad`` fails on the partition's currents at three times (267 failures), as it must.
