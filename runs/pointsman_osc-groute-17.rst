pointsman_osc: no cells at the corner of the east column's foot (not kept)
===========================================================================

The top was rebuilt to global route by ``make LEVEL=pointsman_osc groute``, in a build of its own,
from the flow of run pointsman_osc-groute-16 (Metal2 0.55, Metal3 0.2, Metal4 0.1) with one change
in global placement: a hard placement blockage 40 x 50 um kept the cells off the corner where the
band meets the column, from the partitions' halo east and from 442.5 to 492.5 um, and was taken
out after detailed placement.

The cause
---------

The corner beside ``u_degree4``'s south-east edge held 20 of the 30 tracks that run
pointsman_osc-groute-16 left, and its cells stand at 83%. The blockage was to take their pins off
the Metal2 tracks that the wires between the band and the column need there.

::

    global: no cells from 3803.2 to 3843.2 um and 442.5 to 492.5 um at the foot of the east column
    detail: setup wns 0.039 ns, tns 0.000 ns, hold wns -0.622 ns, utilization 90.1%
    [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 28 tracks; all have free tracks.
    [INFO GRT-9010] 272 gcell edges exceed the adjusted capacity by 275 tracks; all have free tracks.
    [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 45 tracks; all have free tracks.
    groute: slow corner setup wns -0.416 ns, tns -15.373 ns, hold wns 0.299 ns, tns 0.000 ns

The first routes kept about the same overflow (28 tracks against 26), and after the repair 45
were left, 17 of them on vertical edges of the band beside the corner and 18 in the column's foot
between 400 and 700 um: the corner moved with the cells.

=========================================  =======================  =======================
Figure                                     pointsman_osc-groute-16  pointsman_osc-groute-17
=========================================  =======================  =======================
Placed setup, slow (ns)                    +0.091                   +0.039
Setup after the tree, slow (ns)            +0.170                   +0.243
Overflow, first routes (tracks)            26                       28
Overflow after the repair (tracks)         30                       45
Setup after the repair, slow (ns)          -0.936                   -0.416
Hold after the repair, fast (ns)           +0.091                   +0.050
=========================================  =======================  =======================

The change is not kept.
