pointsman_osc: Metal4 adjustment of 0.1 at the top
===================================================

Global route was run again on the tree of run pointsman_osc-route-17 (the same as that of run
pointsman_osc-route-15), from commit d541038 with the Metal4 adjustment split from those of the
layers above it. Two other changes were measured on the same tree, each alone beside it.

The cause
---------

Of the 49 tracks that run pointsman_osc-groute-14 left, 39 lie on vertical edges: 30 where the
east column meets the switch band (3,795 to 4,010 um, 446 to 504 um) and 9 among the ``next_cell``
table. Metal2 holds 36 of them, Metal4 3. Metal4 carries the column's long north-south wires over
the cells, whose pins need none of it, and the layers above it are less than half used, so few
vias from Metal4 upwards take its tracks.

The fix
-------

``route_adjustments`` takes Metal4 to 0.1 at the top, Metal5 and TopMetal1 stay at 0.15, and the
partition keeps 0.15 on all three.

::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
    [INFO RSZ-0038] Inserted 4716 buffers in 4665 nets.
    [INFO RSZ-0032] Inserted 351 hold buffers.
    [INFO GRT-9010] 163 gcell edges exceed the adjusted capacity by 165 tracks; all have free tracks.
    [INFO GRT-9010] 24 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
    Metal4          533056        231625           43.45%             0 /  0 /  0
    groute: slow corner setup wns -0.936 ns, tns -45.355 ns, hold wns 0.202 ns, tns 0.000 ns
    groute: fast corner setup wns 2.030 ns, tns 0.000 ns, hold wns 0.091 ns, tns 0.000 ns

Of the 30 tracks left, 20 lie at the corner where the band meets the column, beside the south-east
corner of ``u_degree4``: a horizontal edge at (3,794, 468) um with 18 nets on 14 tracks, and the
vertical edges east of it. The nets there run between the band and the column's foot: the degree
0 and 1 egress ports' queue signals (``free_queue``, ``release_channel``, ``open``), whose logic
stands on both sides of the corner, the register bus's write data and read data, and the host
input's slice and FIFO data on their way up the column.

The other two changes, measured on the same tree:

Metal2 at 0.5 as well
    19 tracks after the repair (18 in its first routes), 4 of them on the same corner edge; setup
    after the repair -1.094 ns. Not kept: Metal2 already keeps less for the pins than in the
    partition, and the corner does not yield to it.

Global route after the repair without timing weights (``-critical_nets_percentage 0``)
    29 tracks, setup after the repair -1.278 ns. Not kept.

==========================================  =======================  =============  =============  =============
Figure                                      pointsman_osc-groute-14  Metal4 0.1     Metal2 0.5     No weights
==========================================  =======================  =============  =============  =============
Overflow, first routes (tracks)             48                       26             18             26
Overflow, repair's incremental routes       255                      165            16             165
Overflow after the repair (tracks)          49                       30             19             29
Global route wire length after repair       9.22 m                   9.21 m         9.17 m         9.28 m
Setup after the repair, slow (ns)           -0.893                   -0.936         -1.094         -1.278
Hold after the repair, fast (ns)            +0.042                   +0.091         +0.032         +0.037
==========================================  =======================  =============  =============  =============

With Metal2 at 0.5 the incremental routes of the repair ended with fewer tracks over than the full
route after them (16 against 19), so the full route is not always the better of the two.
