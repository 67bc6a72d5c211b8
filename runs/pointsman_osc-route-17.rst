pointsman_osc: full route after the repair, Metal2 at 0.55 and Metal3 at 0.2
============================================================================

The top was rebuilt by ``make LEVEL=pointsman_osc final`` from commit d541038, over the partition
of run osc_degree-route-15, which the flow rebuilt unchanged (the same ``final.def``). It differs
from run pointsman_osc-route-15 in global route alone: every net is routed again after the
repair (run pointsman_osc-groute-10), and Metal2 and Metal3 keep 55% and 80% of their tracks for
routing, where they kept 35% and 70% (runs pointsman_osc-groute-12 and pointsman_osc-groute-14).
Placement and the tree are those of run pointsman_osc-route-15.

::

    [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
    [INFO RSZ-0038] Inserted 4705 buffers in 4652 nets.
    [INFO RSZ-0032] Inserted 313 hold buffers.
    [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 49 tracks; all have free tracks.
    [INFO LPN-0001] detailed_route: wall 58.22 s, cpu 201.74 s, peak 1775 MB
    route: 0 violations left by the router
    repair: slow corner setup wns -0.526 ns, tns -20.683 ns, hold wns 0.228 ns, tns 0.000 ns
    repair: 687 pins over the routed slew limit of 0.50 ns
    [INFO RSZ-0034] Found 327 slew violations.
    [INFO RSZ-0038] Inserted 199 buffers in 199 nets.
    [INFO RSZ-0032] Inserted 381 hold buffers.
    final: 92408 cells without fill, 1726520 um2 of cells, utilization 91.3%
    final: slow corner setup wns 0.195 ns, tns 0.000 ns, hold wns 0.318 ns, tns 0.000 ns
    final: fast corner setup wns 2.132 ns, tns 0.000 ns, hold wns 0.074 ns, tns 0.000 ns
    PASS pointsman_osc slow utilization: 73.33% (63% to 74%)
    PASS utilization floorplan: 64.5% of 2862797 um2 (64% +- 1)

The sign-off command's timing checks (``signoff run signoff/pointsman_osc.toml --only
slack,electrical --out build/signoff-try``) passed, as did the layout report (20 of 20) and the
floorplan check (58 of 58):

::

    PASS  electrical   28 of 28 items passed, 412 s
    PASS  slack        72 of 72 items passed, 414 s
    figures: period_ns=6.25 setup_slack_ns=0.22083 hold_slack_ns=0.064111

Global route still hands detailed routing 49 tracks of overflow on 40 gcell edges
(``pictures/pointsman_osc-route-17-congestion.png``, peak 4 tracks in a 10 um pixel against 9 in
run pointsman_osc-route-15): 30 at the corner where the switch band meets the east column, 9 among
the ``next_cell`` table at 1,000 um, and 10 on horizontal edges of the band. The router needed the
same minute as before and left no violation.

====================================  ======================  ======================
Stage and figure                      pointsman_osc-route-15  pointsman_osc-route-17
====================================  ======================  ======================
Global route: overflow, first routes  343 tracks              48 tracks
Global route: overflow handed on      905 tracks              49 tracks
Global route: buffers (slew, hold)    4,781, 467              4,705, 313
Global route: setup / hold (ns)       -1.005 / +0.100         -0.893 / +0.042
Detailed route: violations, time      0, 59 s                 0, 58 s
Routed before ECO: setup / hold (ns)  -0.648 / +0.057         -0.526 / +0.002
Routed before ECO: pins over 0.50 ns  419                     687
Routed ECO: buffers (slew, hold)      107, 265                199, 407
Final: setup / hold in the flow (ns)  +0.215 / +0.066         +0.195 / +0.074
Final: sign-off setup / hold (ns)     +0.232 / +0.072         +0.221 / +0.064
Final: cell area (um2)                1,726,812               1,726,520
Routed utilization (layout report)    73.34%                  73.33%
====================================  ======================  ======================

Hold is reported at the fast corner, setup at the slow one. The routed ECO's hold buffers count
those of the routed repair and of the ECO rounds (381 and 26 here). The rest of the sign-off command, the
flat timing with the partition copies and the electromigration and IR checks were not run on
this layout.
