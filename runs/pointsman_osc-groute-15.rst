pointsman_osc: cells held down at the foot of the east column (not kept)
=========================================================================

The top was rebuilt to global route by ``make LEVEL=pointsman_osc groute``, in a build of its own,
from commit d541038 with one change in global placement: a partial placement blockage held the
cells to 60% from 432.5 to 522.5 um, across the east column and 40 um west of it, and was taken
out after detailed placement.

The cause
---------

Of the 49 tracks that run pointsman_osc-groute-14 left, 39 lie on vertical edges where the east
column meets the switch band, on the degree 0 and 1 egress ports' signals and the tree's trunk
nets. Every wire between the band and the column turns there, and the cells there stand at 83%.

::

    global: cells held to 60% from 432.5 to 522.5 um at the foot of the east column
    detail: setup wns 0.018 ns, tns 0.000 ns, hold wns -0.561 ns, utilization 90.0%
    [INFO GRT-9010] 81 gcell edges exceed the adjusted capacity by 103 tracks; all have free tracks.
    [INFO RSZ-0038] Inserted 5178 buffers in 5083 nets.
    [INFO RSZ-0032] Inserted 1271 hold buffers.
    [INFO GRT-9010] 1341 gcell edges exceed the adjusted capacity by 1882 tracks; all have free tracks.
    groute: slow corner setup wns -1.484 ns, tns -153.402 ns, hold wns -0.253 ns, tns -1.247 ns

The cells that left the blockage stood just above it: 1,426 of the 1,882 tracks lie in the column
between 500 and 700 um. The global routes grew from 9.22 to 9.78 m, and the repair inserted 958
more hold buffers than in run pointsman_osc-groute-14 and still left hold 0.253 ns short at the
fast corner.

=========================================  =======================  =======================
Figure                                     pointsman_osc-groute-14  pointsman_osc-groute-15
=========================================  =======================  =======================
Placed setup, slow (ns)                    +0.091                   +0.018
Setup after the tree, slow (ns)            +0.170                   +0.038
Overflow, first routes (tracks)            48                       103
Buffers of the repair (slew, hold)         4,705, 313               5,178, 1,271
Overflow after the repair (tracks)         49                       1,882
Setup after the repair, slow (ns)          -0.893                   -1.484
Hold after the repair, fast (ns)           +0.042                   -0.253
=========================================  =======================  =======================

The change is not kept.
