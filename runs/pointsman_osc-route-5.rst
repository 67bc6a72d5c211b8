pointsman_osc: top layout at 64.5% with the host input slice
============================================================

The partition (run osc_degree-route-8) and the top were built by ``make LEVEL=osc_degree views gds``
and ``make LEVEL=pointsman_osc final gds`` from commit c21ec47 at four threads, with the RTL that
carries the transmit flush fix and the host input slice. Against run pointsman_osc-route-4 the top
has the host input slice in the pins' region, and both levels are sized to stay within their die
area goals: the partition's core for 62.3% (917.28 x 1,598.94 um, 1,466,680 um2) and the top's for
64.5% (4,202.88 x 2,101.68 um, 8,833,109 um2).

::

    floorplan: own area 1845240 um2, partitions 5866703 um2, core 4183.68 x 2086.56 um, die 4202.88 x 2101.68 um
    floorplan: utilization 64.5% over the core less partitions
    detail: setup wns 0.048 ns, tns 0.000 ns, hold wns -0.601 ns, utilization 89.8%
    cts: slow corner setup wns 0.078 ns, tns 0.000 ns, hold wns 0.284 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 22477 tracks on 14746 gcell edges, 716 edges short of tracks.
    route: 0 violations left by the router
    eco: slow corner setup wns -0.931 ns, tns -13.597 ns, hold wns 0.248 ns, tns 0.000 ns
    eco: round 1, 0 violations left by the router
    eco: slow corner setup wns -0.179 ns, tns -3.735 ns, hold wns 0.250 ns, tns 0.000 ns
    eco: round 3, 0 violations left by the router
    eco: slow corner setup wns -0.205 ns, tns -4.295 ns, hold wns 0.249 ns, tns 0.000 ns
    final: 0 router rule violations
    final: 95444 cells without fill, 1778312 um2 of cells, utilization 91.8%
    final: slow corner setup wns -0.205 ns, tns -4.295 ns, hold wns 0.249 ns, tns 0.000 ns
    final: fast corner setup wns 2.074 ns, tns 0.000 ns, hold wns 0.079 ns, tns 0.000 ns

The host and reset ports meet their budgets. What misses is the queue manager's link write, from
``u_switch.u_queue_manager.c_queue[1]`` through the 29-way select of the queue's tail cell and the
128-way decode into ``next_cell[452]``: 14 gates, 1.3 ns of buffers across the link table, and a
capture clock 0.35 ns earlier than the launch clock. The ECO's first round took it from -0.931 to
-0.179 ns, and the next two rounds made it slightly worse. Registering the selected tail cell one
cycle earlier in the queue manager would remove the select from the path; that RTL change was not
made in this run.

================================  ======================  ======================
Figure                            pointsman_osc-route-3   this run
================================  ======================  ======================
Utilization at the floorplan      51.8%                   64.5%
Die (um2)                         9,472,740               8,833,109
Routed utilization                59.25%                  75.14%
Cells without fill                91,739                  95,444
Router violations                 0                       0
Setup WNS, slow (flow)            +0.117 (nominal C)      -0.205 (1.12 times C)
Hold WNS, fast (flow)             +0.098                  +0.079
================================  ======================  ======================

The project's own checks on this layout: flat timing 46 of 46 items (setup -0.205 ns listed, hold
+0.029 ns), the layout report at both corners (utilization 75.14% against the band of 63% to 74%,
listed), TopMetal2 spacing, scan shift of all eight chains at both levels, the four-state reset
simulation on the final netlists, the floorplan check at 64.5%, and the layout check.

A run of the sign-off command on this layout with only some of its checks (``--only
slack,electrical,clocks,ir,structure,crossings,placement,routing,antenna,grid,macros``) read setup at
-0.066 ns on the same path, 0.14 ns better than the flow, and failed two checks that decided the next
build (run pointsman_osc-route-6):

::

    FAIL  placement    2 of 3 items passed
            fail legal: check_placement: region placement (3): load_slew41239, u_reset_ctrl.u_axi_sync.meta$_DFF_P_ and 1 more
    FAIL  crossings    10 of 11 items passed
            fail reset/rst_n: rst_axi_n to u_reset_ctrl.u_axi_sync.meta: stage 1 of 2 (u_reset_ctrl.u_axi_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2], u_reset_ctrl.u_axi_sync.q

The synchronizer's first stage stood in its region beside the pin and its second stage far from it,
so the placement's repair put a buffer between them, the chain stitching no longer saw them as a
pair, and a chain ended on the first stage. The routed repair then moved cells across the region's
edge. Both stages now share the region, and the regions are removed after detailed placement
(commit 14c9e44).
