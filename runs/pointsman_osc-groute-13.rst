pointsman_osc: routability aim of 0.9 in global placement (not kept)
=====================================================================

The top was rebuilt to global route by ``make LEVEL=pointsman_osc groute``, in a build of its own,
from commit 10cb059 with one change in global placement: the routability-driven placer swelled
cells until its own routes used 90% of the tracks, where it aims at 100% unless told. The idea was
to leave room for the 5,000 buffers that the global route's repair adds, and to spread the cell
tables of the east column, whose demand run pointsman_osc-groute-11 had shown to be their own.

::

    global: 84226 cells, utilization 90.1%
    cts: slow corner setup wns 0.224 ns, tns 0.000 ns, hold wns 0.259 ns, tns 0.000 ns
    [INFO GRT-9010] 441 gcell edges exceed the adjusted capacity by 489 tracks; all have free tracks.
    [INFO RSZ-0038] Inserted 5683 buffers in 5574 nets.
    [INFO RSZ-0032] Inserted 575 hold buffers.
    [INFO GRT-9010] 862 gcell edges exceed the adjusted capacity by 965 tracks; all have free tracks.
    [INFO GRT-9010] 1081 gcell edges exceed the adjusted capacity by 1215 tracks; all have free tracks.
    groute: slow corner setup wns -2.877 ns, tns -202.692 ns, hold wns 0.235 ns, tns 0.000 ns

The die has no free area to swell into (90% of the rows are taken after placement). The total
wire length of the global routes grew from 9.36 to 10.02 m, the repair buffered 879 more
nets, and 959 tracks were left in the east column, at its foot (400 to 600 um) and between 900
and 1,500 um.

=========================================  =======================  =======================
Figure                                     pointsman_osc-groute-10  pointsman_osc-groute-13
=========================================  =======================  =======================
Cells after placement                      83,764                   84,226
Setup after the tree, slow (ns)            +0.170                   +0.224
Overflow, first routes (tracks)            343                      489
Buffers of the repair (slew, hold)         4,781, 467               5,683, 575
Overflow after the repair (tracks)         511                      1,215
Setup after the repair, slow (ns)          -0.955                   -2.877
=========================================  =======================  =======================

The change is not kept.
