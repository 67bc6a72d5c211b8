osc_degree: Metal2 pin room over the rows alone
================================================

Global route was run again on the partition's release 1.2 tree (its ``4_1_cts.odb``) by ``make
LEVEL=osc_degree groute``, with the change of run pointsman_osc-groute-18 in
``flow/global_route.tcl``: the share of Metal2 that global route keeps for the cells' pins (0.65
in the partition) is cut over the rows alone, and no longer in the SRAMs' keep-out areas.

The cause
---------

The release's global route hands detailed routing 2 tracks over capacity on 2 vertical gcell
edges at the north-east corner of ``u_tx_ram`` (417.6 to 432.0 um, 489.6 to 496.8 um). Both lie in
the SRAM's keep-out area, where the nets that run north along the SRAM's east side meet its pin
edge. No cell stands there, yet global route took 65% of Metal2 for pins.

::

    Metal2     Vertical       339570        107128          68.45%
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    groute: 2 tracks over capacity on 2 gcell edges handed to detailed routing

The fix
-------

::

    groute: pin room on Metal2 over 4 areas of rows
    Metal2     Vertical       339570        120010          64.66%
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    Metal2          120010         58515           48.76%             0 /  0 /  0
    groute: 0 tracks over capacity on 0 gcell edges handed to detailed routing
    route: 0 violations left by the router
    route: 0 antenna faults

The first routes still overflow by 2 tracks; the repair's incremental routes end with 2, and the
full route after them with none. Detailed routing of the new global route left no violations.

=======================================  ==========  ==========  ====================
Figure                                   Release     Pin room    Pin room kept before
                                                     fix         the SRAMs' pins
=======================================  ==========  ==========  ====================
Metal2 tracks for routing                107,128     120,010     119,284
Overflow, first routes                   1 on 1      2 on 2      9 on 7
Overflow handed on                       2 on 2      0           8 on 5
Setup before the repair, slow (ns)       -0.585      -0.695      -0.418
Setup after the repair, slow (ns)        -0.395      -0.403      -0.394
Hold after the repair, fast (ns)         +0.047      +0.084      +0.073
Cells after global route                 49,071      49,067      49,072
Detailed route: violations               0           0           not run
Detailed route: wire length              2,087,437   2,082,405   not run
=======================================  ==========  ==========  ====================

Overflow is given as tracks on gcell edges. The last column keeps the Metal2 pin room in the
keep-out areas in front of the SRAMs' Metal2 pins as well, where the wires to those pins come
in. It handed on 8 tracks, so the SRAMs' pins need no room there beyond their own tracks.

The router's own measure of the tightest area moved from the partition's middle (104%) to the
west edge beside ``u_rx_ram1``'s pin edge (112%), where Metal2 in the keep-out area now carries
wires; detailed routing was clean there.

The partition was not taken further than detailed routing: its routed repair, views, GDS and
the sign-off command were not run, and the top was routed with the release views. The pending
list's row for the partition's overflow no longer holds, and the routed check fails on it until
the row is taken out.
