pointsman_osc: top at 64% with a wider east column (third floorplan attempt)
============================================================================

Runs pointsman_osc-groute-2 to -4 showed that at 64% the band below the partitions routes, and that
the overflow gathers where the host stream's logic is packed under its pins. This attempt made the
partition 914.88 x 1,595.16 um (``die_aspect`` 1.74, 62%), which leaves a 399 um east column and a
469 um band, and then worked on the region that keeps the host logic under its pins. Every run was
made in a scratch build folder from the flow of the commit that adds this record, with the region
settings named below, at four threads.

::

    floorplan: own area 1834965 um2, partitions 5837520 um2, core 4178.40 x 2086.56 um, die 4197.60 x 2101.68 um
    floorplan: utilization 63.7% over the core less partitions
    macros: east column 399.36 um wide, switch band 468.72 um high, SRAM gaps 207.84 um

The die is 8,822,092 um2, within the goal of 8,850,000 um2.

Region at the top of the column, 400 x 900 um (run pointsman_osc-groute-5)
    Global route overflowed by 15,265 tracks with 669 edges short, at worst 162% at the
    region's lower edge (3830, 1152 um): the 724 registers of the host input FIFO and output buffer
    stood at the top of the column and their read multiplexers and the cells that take their data
    piled up against the region's edge (``pictures/pointsman_osc-groute-5-congestion.png``).

Larger regions
    At 400 x 1,540 um, the whole column, detailed placement failed (DPL-0036, 11,604 sites short):
    a cell outside a group may not stand in its region, so the column was closed to the rest of
    the top. At 400 x 1,300 um with two sites of padding on the members the overflow rose to
    16,902 tracks.

No region
    Placed setup was -0.521 ns from ``host_out_tready`` to the host output registers, whose
    enables it drives.

Region sized to its cells
    The region now takes the named registers and every cell whose outputs feed the group alone
    (their read multiplexers), and is as deep as the group needs at a given density across the
    column. With the host input FIFO and the output buffer (2,920 cells, 68,316 um2, 394 x 318 um
    at 55%) global route left 10,601 tracks with 365 edges short, detailed routing ended with no
    violation, and the routed slow corner missed by 0.726 ns on the input FIFO's head register,
    whose enable comes from the writer 1.4 mm down the column (run pointsman_osc-groute-6).
    With the whole host input and output ports in the region (190,321 um2) the overflow rose to
    47,874 tracks at 55% and 68,848 at 40%.

Output buffer alone (run pointsman_osc-groute-7)
    The host input FIFO needs no region: its data and ready have the whole port budget across the
    column, and its head register then stands beside the writer. With only the output buffer in
    the region (2,016 cells, 48,336 um2) at 45% (394 x 276 um):

::

    global: 2016 cells of host_pins (500 named, 48336 um2) kept in 394.4 x 275.9 um at the top of the east column
    cts: slow corner setup wns 0.148 ns, tns 0.000 ns, hold wns 0.184 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 16053 tracks on 9769 gcell edges, 159 edges short of tracks.
    [INFO GRT-9011] Tightest area (3844.8, 892.8) (3873.6, 921.6) um: 117% of what detailed routing can fill
    route: 0 violations left by the router
    final: 93972 cells without fill, 1754850 um2 of cells, utilization 91.4%
    final: slow corner setup wns -0.235 ns, tns -7.449 ns, hold wns 0.176 ns, tns 0.000 ns
    final: fast corner setup wns 1.754 ns, tns 0.000 ns, hold wns 0.060 ns, tns 0.000 ns

The remaining setup misses are inside the queue manager (``c_first`` to ``cell_bytes``, -0.235 ns)
and on the recovery of the host output buffer's reset from ``datapath_run`` (-0.121 ns), both
timed at the sign-off command's 1.12 times capacitance. The same settings at 55% (223 um deep)
gave 7,755 tracks and 88 edges short, but -0.768 ns after repair.

=======================================  ===========  ===========  ===========  ===========
Figure                                   groute-5     groute-6     groute-7     route-3 (52%)
=======================================  ===========  ===========  ===========  ===========
Region                                   400 x 900    318 deep     276 deep     650 x 700
Overflow, last pass (tracks)             15,265       10,601       16,053       1,804
Edges short of tracks                    669          365          159          1
Tightest area                            162%         113%         117%         114%
Router violations after routing          not routed   0            0            0
Routed setup WNS, slow (ns)              not routed   -0.726       -0.235       +0.117 (nominal)
=======================================  ===========  ===========  ===========  ===========

This floorplan, with the output buffer's region at 45%, is the one that the flow now builds.
