pointsman_osc: top with the host pins' region released after detailed placement
================================================================================

The top was rebuilt from commit 433f1eb. The only change from run pointsman_osc-route-8 is that
the host pins' region is released after detailed placement, as the reset synchronizers' regions
already were. Its 2,314 cells stand where global and detailed placement put them, under the pins
at the top of the east column, and the clock tree's buffers, which join no group, may now stand
among them.

In run pointsman_osc-route-8 those buffers were kept out of the region and lined up along its lower
edge, in the two rows that share the VSS rail at y = 1,769.04 um. The electromigration check read
the Metal1 pins of buffers such as ``clkbuf_13_23__f_clk`` and ``clkbuf_leaf_405_clk`` at up to
1.473 times the limit, and one segment of the rail between them at 1.029 times.

::

    cts: slow corner setup wns 0.329 ns, tns 0.000 ns, hold wns 0.234 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 17892 tracks on 10892 gcell edges, 79 edges short of tracks.
    repair: slow corner setup wns -1.630 ns, tns -16.171 ns, hold wns 0.319 ns, tns 0.000 ns
    eco: slow corner setup wns -0.469 ns, tns -3.539 ns, hold wns 0.319 ns, tns 0.000 ns
    eco: round 1, 0 violations left by the router
    eco: slow corner setup wns 0.093 ns, tns 0.000 ns, hold wns 0.319 ns, tns 0.000 ns
    eco: 0 pins over their slew limits
    final: 0 router rule violations
    final: 95297 cells without fill, 1770462 um2 of cells, utilization 91.8%
    final: fast corner setup wns 2.013 ns, tns 0.000 ns, hold wns 0.088 ns, tns 0.000 ns

The sign-off command's timing group passed in full (``--only timing``: setup +0.122 ns, hold
+0.050 ns, every slew, clock slew and port skew within its limit), and its IR run passed at 0.503%
on VDD and 0.398% on VSS (``--only ir``). The project's electromigration check on those currents
passes at the top; the partition's one Metal1 segment at 1.018 times, from run osc_degree-signoff-8,
still fails the check and is listed.

::

    pointsman_osc summary at 1.25 times peak, limit 70% of half the LEF value
      Metal1     wire    979964   0.812  0.0739 mA  0.0910 mA     0  VDD 4035.345 858.520 to 4035.555 858.060
      Metal4     wire     18261   0.179  0.2309 mA  1.2880 mA     0  VDD 3839.760 1107.540 to 3839.760 1110.025
      Metal5     wire     59638   0.685  0.9593 mA  1.4000 mA     0  VDD 3814.880 1071.630 to 3817.400 1071.630
      TopMetal1  wire     41860   0.804 16.8875 mA 21.0000 mA     0  VSS 3795.745 1052.730 to 3802.280 1052.730
      TopVia2    via      24447   0.700  8.5775 mA 12.2500 mA     0  VSS 3802.280 1052.730 to 3804.250 1050.840
      TopMetal2  wire     24882   0.870 107.1625 mA 123.2000 mA    0  VDD 3832.250 1050.840 to 3832.250 1065.000

=================================  =====================  =====================
Figure                             pointsman_osc-route-8  pointsman_osc-route-9
=================================  =====================  =====================
Flow setup, slow (ns)              +0.027                 +0.093
Flow hold, fast (ns)               +0.074                 +0.088
Sign-off setup (ns)                +0.098                 +0.122
Sign-off hold (ns)                 +0.090                 +0.050
IR drop, VDD / VSS                 0.536% / not kept      0.503% / 0.398%
Top Metal1, worst of the limit     1.473 (10 segments)    0.812
Flat timing, own check             46 of 46               46 of 46
Cells without fill                 94,804                 95,297
Routed utilization                 74.79%                 74.86%
=================================  =====================  =====================

Flat timing (``make flat-timing``) passes every mode and corner at setup +0.073 ns and hold
+0.029 ns. The routed utilization is still over the layout report's band of 63% to 74%, and the
placed top's setup miss with ideal clocks (-0.741 ns, mended by the tree's repair) is unchanged;
both stay listed.
