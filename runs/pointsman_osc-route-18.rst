pointsman_osc: Metal4 at 0.1 as well
=====================================

The top was rebuilt by ``make LEVEL=pointsman_osc final`` from the files of commit 82f8c2a, over the
partition of run osc_degree-route-15, which the flow rebuilt unchanged (the same ``final.def``).
It differs from run pointsman_osc-route-17 in one setting: global route keeps 90% of Metal4's
tracks for routing, where it kept 85% (run pointsman_osc-groute-16). Placement and the tree are
still those of run pointsman_osc-route-15.

::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
    [INFO RSZ-0038] Inserted 4716 buffers in 4665 nets.
    [INFO RSZ-0032] Inserted 351 hold buffers.
    [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
    [INFO LPN-0001] detailed_route: wall 65.42 s, cpu 221.51 s, peak 1771 MB
    route: 0 violations left by the router
    repair: slow corner setup wns -0.875 ns, tns -30.436 ns, hold wns 0.189 ns, tns 0.000 ns
    repair: 633 pins over the routed slew limit of 0.50 ns
    [INFO RSZ-0034] Found 334 slew violations.
    [INFO RSZ-0038] Inserted 190 buffers in 189 nets.
    [INFO RSZ-0032] Inserted 303 hold buffers.
    final: 92358 cells without fill, 1726554 um2 of cells, utilization 91.3%
    final: slow corner setup wns 0.160 ns, tns 0.000 ns, hold wns 0.319 ns, tns 0.000 ns
    final: fast corner setup wns 2.037 ns, tns 0.000 ns, hold wns 0.101 ns, tns 0.000 ns
    PASS pointsman_osc slow utilization: 73.33% (63% to 74%)
    PASS utilization floorplan: 64.5% of 2862797 um2 (64% +- 1)

The sign-off command's timing checks (``signoff run signoff/pointsman_osc.toml --only
slack,electrical --out build/signoff-try``) passed, as did the layout report (20 of 20), the
floorplan check (58 of 58) and the routed check of both levels (6 of 6):

::

    PASS  electrical   28 of 28 items passed, 266 s
    PASS  slack        72 of 72 items passed, 268 s
    figures: period_ns=6.25 setup_slack_ns=0.17166 hold_slack_ns=0.093329

Global route still hands detailed routing 30 tracks of overflow on 24 gcell edges
(``pictures/pointsman_osc-route-18-congestion.png``): 20 at the corner where the switch band meets
the east column beside ``u_degree4``'s south-east corner, where one horizontal edge carries 18
nets on 14 tracks, 6 in the column and 4 on horizontal edges of the band. The nets at the corner
run between the band and the column's foot (the degree 0 and 1 egress ports' queue signals, the
register bus and the host input's data on their way up the column). Neither the layer settings
nor the placement changes tried (runs pointsman_osc-groute-15 to pointsman_osc-groute-17) cleared
that corner, so the brief's aim of no overflow is not met.

====================================  ======================  ======================  ======================
Stage and figure                      pointsman_osc-route-15  pointsman_osc-route-17  pointsman_osc-route-18
====================================  ======================  ======================  ======================
Global route: overflow, first routes  343 tracks              48 tracks               26 tracks
Global route: overflow handed on      905 tracks              49 tracks               30 tracks
Global route: buffers (slew, hold)    4,781, 467              4,705, 313              4,716, 351
Global route: setup / hold (ns)       -1.005 / +0.100         -0.893 / +0.042         -0.936 / +0.091
Detailed route: violations, time      0, 59 s                 0, 58 s                 0, 65 s
Routed before ECO: setup / hold (ns)  -0.648 / +0.057         -0.526 / +0.002         -0.875 / +0.069
Routed before ECO: pins over 0.50 ns  419                     687                     633
Routed ECO: buffers (slew, hold)      107, 265                199, 407                190, 317
Final: setup / hold in the flow (ns)  +0.215 / +0.066         +0.195 / +0.074         +0.160 / +0.101
Final: sign-off setup / hold (ns)     +0.232 / +0.072         +0.221 / +0.064         +0.172 / +0.093
Final: cell area (um2)                1,726,812               1,726,520               1,726,554
Routed utilization (layout report)    73.34%                  73.33%                  73.33%
====================================  ======================  ======================  ======================

Hold is reported at the fast corner, setup at the slow one. The routed ECO's hold buffers count
those of the routed repair and of the ECO rounds (303 and 14 here). The routed setup before the
ECO is 0.35 ns worse than in run pointsman_osc-route-17 and the sign-off setup 0.049 ns less; the
paths behind that were not looked at. The rest of the
sign-off command, the flat timing with the partition copies and the electromigration and IR
checks were not run on this layout.
