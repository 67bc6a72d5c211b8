pointsman_osc: Metal2 adjustment of 0.55 at the top
====================================================

The top was rebuilt to global route by ``make LEVEL=pointsman_osc groute`` from commit 10cb059
with one setting changed: global route keeps 55% of Metal2's tracks for the cells' pins instead of
65%. Placement and the tree are those of run pointsman_osc-route-15, which read none of it.

The cause
---------

Of the 511 tracks that run pointsman_osc-groute-10 left after the repair, 388 were on Metal2, the
one vertical layer with room under the power grid: Metal4 loses a supply pair every 36.48 um, and
TopMetal1, whose straps run east-west over the Metal5 ones every 37.80 um, carried 172 of its
90,811 tracks. In the east column every overflowing edge is vertical, and the horizontal layers
there are half empty. The adjustment of 0.65 came from the partition's experience that a crowded
Metal2 slows detailed routing. Run pointsman_osc-route-15 handed the router 905 tracks over (283
of the 343 of its first routes were on Metal2) and got back no violation in one minute, so the
top's cells leave more of Metal2 free than 0.65 counts on.

The fix
-------

``route_adjustments`` takes Metal2 to 0.55 at the top; the partition keeps 0.65.

::

    [INFO GRT-9010] 153 gcell edges exceed the adjusted capacity by 167 tracks; all have free tracks.
    [INFO RSZ-0038] Inserted 4746 buffers in 4695 nets.
    [INFO RSZ-0032] Inserted 359 hold buffers.
    [INFO GRT-9010] 648 gcell edges exceed the adjusted capacity by 702 tracks; all have free tracks.
    [INFO GRT-9010] 230 gcell edges exceed the adjusted capacity by 245 tracks; all have free tracks.
    Metal2          260611        155629           59.72%             0 /  4 / 88
    Metal3          549046        308930           56.27%             3 /  0 / 114
    groute: slow corner setup wns -0.939 ns, tns -27.346 ns, hold wns 0.305 ns, tns 0.000 ns
    groute: fast corner setup wns 2.106 ns, tns 0.000 ns, hold wns 0.013 ns, tns 0.000 ns

The east column now holds 53 tracks. Of the 245, 149 lie on horizontal edges of the switch band
between 1,200 and 2,800 um, just above the switch SRAMs, on the scheduler's ``ram_din``, the
switch's ``read_data_q`` and the SRAMs' read data, and 35 on vertical edges where the band meets
the column (3,600 to 3,800 um).

=========================================  =======================  =======================
Figure                                     pointsman_osc-groute-10  pointsman_osc-groute-12
=========================================  =======================  =======================
Metal2 tracks for routing                  209,527                  260,611
Overflow, first routes (tracks)            343                      167
Overflow, repair's incremental routes      905                      702
Overflow after the repair (tracks)         511                      245
East column (tracks)                       357                      53
Switch band, horizontal (tracks)           89                       149
Metal2 / Metal3 overflow (tracks)          388 / 71                 88 / 114
Setup after the repair, slow (ns)          -0.955                   -0.939
Hold after the repair, fast (ns)           +0.069                   +0.013
=========================================  =======================  =======================

The run stopped at global route. Whether detailed routing fits the freed Metal2 tracks was not
measured here.
