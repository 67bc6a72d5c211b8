pointsman_osc: top with routed slews held to 0.50 ns
====================================================

The top was rebuilt from commit b934b9b by ``make``, over the partition of run
osc_degree-route-9. Two things changed from run pointsman_osc-route-9: the partition's views (its
Metal4 supply pairs every 36.48 um; its pins and outline are unchanged), and the slew limit of the
routed repair and ECO, 0.50 ns in place of 0.35 ns.

The failing lines
-----------------

The layout report of run pointsman_osc-route-9 put the routed top over its band, a listed miss
(release run record release-1.0):

::

    PASS pointsman_osc slow utilization: 74.86% (63% to 74%), check-layout-report-utilization-pointsman_osc (listed miss)

The cause
---------

The core is sized for 64.5% at the floorplan, and the placed top stood at 68.7%. The routed
repair added most of the rest: it holds every pin to ``routed_max_slew``, and at 0.35 ns it found
9,046 slew violations and inserted 8,293 buffers in 7,310 nets (``5_3_repair.log`` of run
pointsman_osc-route-9). On the routed layout before repair, 37,467 pins are over 0.35 ns and
22,665 over 0.50 ns, with the slow corner's 1.12 times capacitance.

The limit of 0.35 ns was set after run pointsman_osc-signoff-2, where slews up to 0.6 ns in the
east column read 0.46 ns worse at sign-off than in the flow. The flow has since taken sign-off's
capacitance scaling and via resistances (``read_extracted_parasitics`` in ``flow/load.tcl``), so
that margin is no longer needed. The libraries' limit is 2.5 ns on the cells and 0.595 ns on the SRAMs' inputs, which the
ECO's repair keeps; the partition repairs to 0.60 ns.

The fix
-------

``routed_max_slew`` is 0.50 ns at the top. The routed repair then found 6,003 slew violations and
inserted 4,744 buffers in 4,592 nets.

::

    detail: setup wns 0.135 ns, tns 0.000 ns, hold wns -0.560 ns, utilization 89.9%
    cts: slow corner setup wns 0.316 ns, tns 0.000 ns, hold wns 0.232 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 15795 tracks on 9727 gcell edges, 74 edges short of tracks.
    [INFO RSZ-0034] Found 6003 slew violations.
    [INFO RSZ-0038] Inserted 4744 buffers in 4592 nets.
    repair: 0 violations left by the router
    eco: slow corner setup wns -0.994 ns, tns -11.153 ns, hold wns 0.315 ns, tns 0.000 ns
    eco: round 1, 0 violations left by the router
    eco: slow corner setup wns 0.079 ns, tns 0.000 ns, hold wns 0.314 ns, tns 0.000 ns
    eco: 0 pins over their slew limits
    final: 0 router rule violations
    final: 91917 cells without fill, 1714075 um2 of cells, utilization 91.1%
    final: fast corner setup wns 2.093 ns, tns 0.000 ns, hold wns 0.101 ns, tns 0.000 ns

The placed top now meets setup with ideal clocks (+0.135 ns, from an SRAM's data output to its
read register). In run pointsman_osc-route-9 it missed by 0.741 ns on an SRAM's BIST comparator; the
partition's new views changed the top's placement from synthesis on, and that path no longer
binds. This was not an aim of the change, and nothing holds it there but the placed slack check.

The sign-off command's timing group (``signoff run signoff/pointsman_osc.toml --only timing``, on a
layout whose DEF is identical by SHA-256 to this run's) passed in full:

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       30 of 30 items passed
    figures: period_ns=6.25 setup_slack_ns=0.12807 hold_slack_ns=0.10297 timed_endpoints=1.3152e+05 exceptions=11 excepted_endpoints=788 max_delays_ns=6.25

===============================  =====================  ======================
Figure                           pointsman_osc-route-9  pointsman_osc-route-10
===============================  =====================  ======================
Routed slew limit (ns)           0.35                   0.50
Buffers of the routed repair     8,293 in 7,310 nets    4,744 in 4,592 nets
Placed setup, ideal clocks (ns)  -0.741                 +0.135
Flow setup, slow (ns)            +0.093                 +0.079
Flow hold, fast (ns)             +0.088                 +0.101
Sign-off setup (ns)              +0.122                 +0.128
Sign-off hold (ns)               +0.050                 +0.103
Cells without fill               95,297                 91,917
Routed utilization               74.86%                 72.89%
===============================  =====================  ======================

The whole sign-off of the top, with its IR drop and electromigration figures, is in the release
record.
