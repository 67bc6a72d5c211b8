pointsman_osc: final top layout
===============================

The top was rebuilt from commit 14c9e44 on the partition of run osc_degree-route-8, with both stages
of each reset synchronizer in the region beside its pin and the regions removed after detailed
placement. Its floorplan and die are those of run pointsman_osc-route-5 (4,202.88 x 2,101.68 um,
64.5% at the floorplan).

::

    global: 2 cells of u_reset_ctrl.u_core_sync.* kept beside rst_n at the west edge
    scan: 16039 flip-flops in 16035 units, 4 synchronizer pairs
    cts: slow corner setup wns 0.345 ns, tns 0.000 ns, hold wns 0.178 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 18041 tracks on 10884 gcell edges, 90 edges short of tracks.
    repair: slow corner setup wns -0.672 ns, tns -6.509 ns, hold wns 0.313 ns, tns 0.000 ns
    eco: slow corner setup wns -0.898 ns, tns -10.299 ns, hold wns 0.312 ns, tns 0.000 ns
    eco: round 1, 0 violations left by the router
    eco: slow corner setup wns -0.092 ns, tns -1.068 ns, hold wns 0.312 ns, tns 0.000 ns
    eco: round 2, 0 violations left by the router
    eco: slow corner setup wns -0.090 ns, tns -1.010 ns, hold wns 0.312 ns, tns 0.000 ns
    eco: round 3, 0 violations left by the router
    eco: slow corner setup wns 0.003 ns, tns 0.000 ns, hold wns 0.312 ns, tns 0.000 ns
    final: 0 router rule violations
    final: 94929 cells without fill, 1773338 um2 of cells, utilization 91.8%
    final: slow corner setup wns 0.003 ns, tns 0.000 ns, hold wns 0.312 ns, tns 0.000 ns
    final: fast corner setup wns 2.017 ns, tns 0.000 ns, hold wns 0.069 ns, tns 0.000 ns

The queue manager's link write, the worst path of run pointsman_osc-route-5, met in the third ECO
round. The figures of the project's own checks and of the sign-off command on this layout are in
the README's table and in run pointsman_osc-signoff-4.

Flat timing on this layout missed hold by 0.041 ns in scan mode at the fast corner, at the first
stage of ``rst_n``'s synchronizer beside its pin, where the flow's constraints drop hold from the
reset pins. A build that kept that check in the flow's constraints, with a zero minimum input
delay and hold dropped only at the flip-flops' reset pins (run pointsman_osc-route-7), lost its
routing in repair, and routing it again in the ECO stage diverged; it was dropped and the
constraints were left as they are:

::

    repair: slow corner setup wns -1.865 ns, tns -32.110 ns, hold wns 0.246 ns, tns 0.000 ns
    repair: 147 violations left by the router
    [ERROR RCX-0577] 105 faults of the layout; no parasitics are kept.
    [INFO DRT-0199]   Number of violations = 776.
