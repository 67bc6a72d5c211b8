pointsman_osc: a full global route after the repair
=====================================================

Global route was run again on the tree of run pointsman_osc-route-15 (its ``4_1_cts.odb``), with
one change in ``flow/global_route.tcl``: once the repair's incremental session has closed, every
net is routed again.

The cause
---------

The first global routes of run pointsman_osc-route-15 left 343 tracks of overflow. The repair that
follows them inserted 4,781 slew buffers and 467 hold buffers and resized 4,243 cells, and the
incremental session that closes it routes only the nets that the repair touched, around the routes
that stand. Those routes cannot give way, so the new nets took the overflow to 905 tracks on 812
gcell edges. The congestion map of that state puts 473 tracks on vertical edges of the east
column and 428 in the switch band.

The fix
-------

The top routes every net again after the session (``reroute_after_repair`` in its settings), so
that the router's rip-up spreads the repaired nets with the rest. The partition, which reaches
detailed routing with no overflow, keeps its incremental routes and its layout.

::

    [INFO GRT-9010] 303 gcell edges exceed the adjusted capacity by 343 tracks; all have free tracks.
    [INFO GRT-9010] 812 gcell edges exceed the adjusted capacity by 905 tracks; all have free tracks.
    [INFO GRT-9038] Overflow of the first routes: 92517 tracks on 23862 gcell edges, 8532 edges short of tracks.
    [INFO GRT-9010] 447 gcell edges exceed the adjusted capacity by 511 tracks; all have free tracks.
    groute: slow corner setup wns -0.955 ns, tns -35.245 ns, hold wns 0.311 ns, tns 0.000 ns
    groute: fast corner setup wns 2.117 ns, tns 0.000 ns, hold wns 0.069 ns, tns 0.000 ns
    groute: 176 pins over the routed slew limit of 0.50 ns

Of the 511 tracks left, 357 lie on vertical edges of the east column between 900 and 1,400 um,
where the queue manager's ``next_cell`` and ``cell_bytes`` tables stand, and 154 in the switch
band. Metal2 holds 388 of them.

=======================================  ======================  ======================
Figure                                   pointsman_osc-route-15  pointsman_osc-groute-10
=======================================  ======================  ======================
Overflow of the first routes (tracks)    343                     343
Overflow after the repair (tracks)       905                     511
Gcell edges over capacity                812                     447
East column, vertical (tracks)           473                     357
Switch band (tracks)                     428                     154
Setup after the repair, slow (ns)        -1.005                  -0.955
Hold after the repair, fast (ns)         +0.100                  +0.069
Pins over 0.50 ns after the repair       64                      176
=======================================  ======================  ======================

The 176 pins over the routed slew limit lie on the rerouted nets that now take longer ways; the
routed repair, which holds the same limit, takes them on. This run stopped at global route, so
neither the routed figures nor the sign-off command were measured.
