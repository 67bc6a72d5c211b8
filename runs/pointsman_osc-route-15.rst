pointsman_osc: fitted wire estimates, slews at global route, no margin in the tree's repair
===========================================================================================

The top was rebuilt by ``make LEVEL=pointsman_osc final`` from the files of commit 34d880e, over
the partition of run osc_degree-route-15. It differs from run pointsman_osc-route-12 in the wire
estimates before routing (fitted to the extraction of run pointsman_osc-route-11, at the sign-off
command's scale for each corner), in global route's repair, which holds slews to the routed limit
of 0.50 ns and no longer repairs setup, and in the tree's repair, which keeps no setup margin.

Each stage reports setup, hold and the pins over 0.50 ns with the parasitics that it reads. The
figures of run pointsman_osc-route-11 before routing were measured afterwards on its saved stages
with the platform's values, which it used; its routed figures are its own.

::

    detail: 21398 pins over the routed slew limit of 0.50 ns
    cts: 19386 pins over the routed slew limit of 0.50 ns
    [INFO RSZ-0034] Found 3972 slew violations.
    [INFO RSZ-0038] Inserted 4781 buffers in 4716 nets.
    groute: 64 pins over the routed slew limit of 0.50 ns
    repair: slow corner setup wns -0.648 ns, tns -24.347 ns, hold wns 0.249 ns, tns 0.000 ns
    repair: 419 pins over the routed slew limit of 0.50 ns
    [INFO RSZ-0034] Found 204 slew violations.
    [INFO RSZ-0038] Inserted 107 buffers in 106 nets.
    [INFO RSZ-0051] Resized 76 instances: 68 up, 0 up match, 8 down, 0 VT
    eco: slow corner setup wns 0.215 ns, tns 0.000 ns, hold wns 0.314 ns, tns 0.000 ns
    final: 92406 cells without fill, 1726812 um2 of cells, utilization 91.3%
    PASS pointsman_osc slow utilization: 73.34% (63% to 74%)

The sign-off command's timing checks (``signoff run signoff/pointsman_osc.toml --only
slack,electrical``) passed, and the floorplan check puts the top at 64.5% at the floorplan and
69.5% placed:

::

    PASS  electrical   28 of 28 items passed, 284 s
    PASS  slack        72 of 72 items passed, 286 s
    figures: period_ns=6.25 setup_slack_ns=0.2322 hold_slack_ns=0.071763

The flat timing of the top with its four partition copies (``make flat-timing``) passed 46 of 46
items: setup +0.159 ns and hold +0.066 ns at worst, against +0.055 ns and +0.015 ns at release 1.1.

====================================  ======================  ======================
Stage and figure                      pointsman_osc-route-11  pointsman_osc-route-15
====================================  ======================  ======================
Placed: setup, slow (ns)              +0.132                  +0.091
Placed: pins over 0.50 ns             17,962                  21,398
Placed: buffers inserted              3,196                   4,335
Placed: cell area (um2)               1,598,944               1,613,040
After the tree: setup / hold (ns)     +0.374 / +0.099         +0.170 / +0.086
After the tree: pins over 0.50 ns     17,312                  19,386
After the tree: cell area (um2)       1,642,531               1,664,839
Global route: setup / hold (ns)       -0.329 / +0.097         -1.005 / +0.100
Global route: pins over 0.50 ns       16,381                  64
Global route: buffers inserted        1,824                   5,248
Global route: overflow, last pass     17,080 tracks           343 tracks
Global route: overflow after repair   17,373 tracks           905 tracks
Routed before ECO: setup / hold (ns)  -1.188 / +0.080         -0.648 / +0.057
Routed before ECO: pins over 0.50 ns  22,147                  419
Routed ECO: slew violations           5,882                   204
Routed ECO: buffers (slew, setup)     4,772 + 26, 701         107, 0
Routed ECO: hold buffers              138                     265
Routed ECO: cells resized             2,651 + ECO rounds      76
ECO rounds: setup at the start (ns)   -2.087                  +0.215
Final: setup / hold in the flow (ns)  +0.055 / +0.092         +0.215 / +0.066
Final: sign-off setup / hold (ns)     +0.111 / +0.052         +0.232 / +0.072
Final: cell area (um2)                1,737,399               1,726,812
Routed utilization (layout report)    73.71%                  73.34%
====================================  ======================  ======================

Hold is reported at the fast corner, setup at the slow one; global route's figures are those of its
estimate after its repair. The routed ECO (the routed repair and the ECO rounds together) now
buffers 106 nets and resizes 76 cells where it buffered 4,573 nets; its 265 hold buffers come from
the routed hold repair. The routed setup before the ECO is -0.648 ns on 202 ends because global
route no longer repairs setup: the estimate after global route reads -1.005 ns, and extraction 0.36
ns better.

Global route now hands detailed routing 905 tracks of overflow, against 264 in run
pointsman_osc-route-12 with the old estimates. The 4,781 slew buffers and 467 hold buffers of its
repair stand in the already full band and east column. The congestion map
(``pictures/pointsman_osc-route-15-congestion.png``) puts 545 tracks on vertical edges of the east
column, most of them between 1,000 and 1,400 um, where the placer has stacked the queue manager's
cell tables (866 ``cell_bytes``, 865 ``cell_source``, 1,009 ``next_cell`` and 143 ``cell_final``
registers), because the switch band has no room for them, and their read and write wires run up and
down the column to the queue manager's logic in the band. The band itself holds 336 tracks. The
router left no violation. Neither the rest of the sign-off command nor the electromigration and IR
checks were run on this layout.
