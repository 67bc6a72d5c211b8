pointsman_osc: Metal2 pin room over the rows alone
===================================================

Global route was run again on the tree of release 1.2 (its ``4_1_cts.odb``, with the partition's
release views) by ``make LEVEL=pointsman_osc groute``, with one change in
``flow/global_route.tcl``: the share of Metal2 that global route keeps for the cells' pins is cut
over the rows alone. The other tries below were each made in a build of their own, on the same
tree where they change global route and from global placement where they change placement.

The cause
---------

Rerun with the release flow, the top's global route hands detailed routing 39 tracks over
capacity on 36 gcell edges, 27 of them on Metal2. The release's own log gives 26 tracks on 23
edges for this count, though the congestion report beside it holds 39 on 36, as the rerun does.
The tracks fall into four groups:

* 14 tracks on 11 edges at the corner where the switch band meets the east column, below the
  south-east corner of ``u_degree4`` (3,794 to 3,917 um, 460 to 475 um).
* 14 tracks on 14 vertical edges of the column about 990 um up (3,801 to 4,003 um).
* 7 tracks along the band's top rows under the partitions' south edges.
* 4 tracks at the north-west corner of ``u_buf_ram2``'s keep-out area.

The column's rows start 19.92 um east of ``u_degree4`` (``row_cut_x``), so a strip of 20 um holds
no cells, and the gcells at 3,801.6 and 3,808.8 um lie wholly in it. Global route still takes 55%
of Metal2 there for pins, as it does in the SRAMs' keep-out areas, the partitions' halos and the
channels. 12 of the 36 edges lie in that strip or on its edge. The nets that cross them are the
column's long north-south nets between the band and the host pins: the AXI-Lite write data on
their way to the register bus (``u_axil_slave.req_wdata`` and ``w_data`` into
``u_reg_bus.sample_wdata``), the host input FIFO's data and the host output's beats, most of them
on repair buffers at the row ends of the column's west edge.

::

    Metal2     Vertical       659343        260611          60.47%
    Metal2          260611        150207           57.64%             0 /  1 / 27
    groute: 39 tracks over capacity on 36 gcell edges handed to detailed routing
    congestion_map:    13  u_axil_slave.req_wdata
    congestion_map:     7  u_axil_slave.w_data

The fix
-------

The Metal2 layer adjustment is set to 0, and the level's share (0.55 at the top) is cut as a
region adjustment over each area of rows, taken as the rows less the placement blockages with
the pieces of touching rows joined. Metal3 and the layers above keep their layer adjustments.

Measured on the router's resource counts, a region cut takes the tracks inside its box across
their direction and every gcell that the box reaches along them. Two areas that meet inside a
gcell therefore cut it twice: with the areas as they stand, the vertical edges where the band's
rows meet the column's fell from 12 to 19 tracks of capacity to 10 and 11, and the top handed on
51 tracks. Each area is now rounded to the gcell lines north and south and ends one database unit
short of its upper line. The script takes the gcells to be 15 pitches of the lowest routing layer
and stops after the first route if the router's are not. Cut for 14 pitches, it stopped as it
must::

    groute: gcells of 7.20 um from 0.00 um, where the pin room was cut for 6.72 um

With the fix::

    groute: pin room on Metal2 over 13 areas of rows
    Metal2     Vertical       659343        328759          50.14%
    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
    Metal2          328759        152729           46.46%             0 /  1 /  5
    groute: 12 tracks over capacity on 9 gcell edges handed to detailed routing
    groute: slow corner setup wns -0.881 ns, tns -167.752 ns, hold wns 0.303 ns, tns 0.000 ns
    groute: fast corner setup wns 2.038 ns, tns 0.000 ns, hold wns 0.078 ns, tns 0.000 ns
    route: 0 violations left by the router
    route: 0 antenna faults

Detailed routing of this global route, with 4 threads, left no violations after the same number
of passes as the release's, and its wires are 6.83 m long (6.82 m in the release). It counts 4
loops outside the violations, against 3.

Of the 12 tracks left, 4 lie on one horizontal edge at (3,794, 468) um, in the gcell row that
``u_degree4``'s south edge cuts, where the band's wires enter the strip: the register bus and two
of the AXI clock's trunk nets, which run on double width and spacing. 3 lie on single edges of
the band's top rows, 3 among the queue manager's free-list search near 990 um (the ``free_map``
registers, ``candidate`` and the fanout buffers of its selects, on nets under 100 um), and 2
elsewhere. The rows under the partitions' south edges are the fullest of the band: 95% at global
route against a mean of 82%, because 830 of the global route's slew buffers and 160 antenna
diodes are added there after placement.

The runs
--------

Overflow is given as tracks on gcell edges, first for the routes before the repair and then for
what is handed to detailed routing. Setup is the worst slack at the slow corner, hold at the fast
corner after the global route's repair, and the cell count is that of the global route.

===========================================  ============  ==============  ======  ======  ===============  ========  ========
Change                                       First routes  Handed on       Placed  Tree    Global route     Hold      Cells
===========================================  ============  ==============  ======  ======  ===============  ========  ========
Release flow                                 24 on 23      39 on 36        +0.279  +0.429  -1.030 / -144.8  +0.087    91,340
Metal2 pin room over the rows (kept)         10 on 9       12 on 9         +0.279  +0.429  -0.881 / -167.8  +0.078    91,379
Pin room, areas not rounded                  51 on 38      51 on 38        +0.279  +0.429  -0.918 / -228.9  +0.038    91,388
Pin room in gcell runs, with Metal3          258 on 251    6,729 on 4,552  +0.279  +0.429  -0.455 / -9.7    +0.068    92,131
Pin room rounded, with Metal3                118 on 61     148 on 72       +0.279  +0.429  -0.719 / -86.1   +0.074    91,398
Pin room rounded and cut short, with Metal3  79 on 61      102 on 76       +0.279  +0.429  -0.720 / -73.8   +0.086    91,437
Pin room fix and Metal3 over the rows        17 on 13      22 on 16        +0.279  +0.429  -0.752 / -84.6   +0.087    91,507
Pin room fix, room kept before SRAM pins     14 on 12      19 on 16        +0.279  +0.429  -0.905 / -180.7  +0.081    91,376
Pin room fix, clock trunks on Metal4 and up  6 on 5        10 on 8         +0.279  +0.429  -0.818 / -88.2   +0.080    91,502
Pin room fix, no partition antenna diodes    7 on 6        10 on 7         +0.279  +0.429  not read         not read  not read
Release flow, no partition antenna diodes    24 on 22      33 on 29        +0.279  +0.429  -0.855 / -136.5  +0.097    91,179
Routed slew limit in placement's repair      36 on 32      38 on 33        +0.279  +0.366  -2.312 / -185.6  +0.066    91,253
Placer given the router's adjustments        375 on 263    70 on 54        +0.277  +0.299  -1.994 / -88.2   +0.088    90,575
Column rows to two sites from the macros     63 on 56      64 on 51        +0.163  +0.230  -1.852 / -86.3   +0.006    91,054
Pin room fix, slews repaired after chains    32 on 30      36 on 32        +0.144  +0.227  -0.493 / -17.6   -0.032    93,227
Pin room fix, rows under partitions at 65%   18 on 13      14 on 10        +0.006  +0.307  -1.247 / -111.4  +0.073    91,457
===========================================  ============  ==============  ======  ======  ===============  ========  ========

The partition's antenna diodes were left out only to measure their share; they stay. The fix was
also run on the trees of three of the placement tries, which it did not otherwise change:

=============================================  ============  ===============
Tree                                           Release flow  Pin room fix
=============================================  ============  ===============
Routed slew limit in placement's repair        38 on 33      12 on 9
Placer given the router's layer adjustments    70 on 54      22 on 18
Column rows to two sites from the macros       64 on 51      47 on 37
=============================================  ============  ===============

The other tries
---------------

Routed slew limit in placement's repair
    Global placement's repair held slews to 0.50 ns, so that the 4,400 buffers of the global
    route's repair would stand before the tree. It inserted 7,644 buffers, but the detailed
    placement still counted 19,270 pins over the limit, the global route's repair again inserted
    4,317, and setup after it fell to -2.312 ns. Not kept.

Placer given the router's layer adjustments
    The routability-driven placer reads 0.65, 0.5 and 0.15 where global route reads 0.55, 0.2, 0.1
    and 0.15. Given the router's, it spread for less room than before and the first routes
    overflowed by 375 tracks. Not kept.

Column rows to two sites from the macros
    With ``row_cut_x`` at 0.96 um the strip beside ``u_degree4`` takes cells and the column's rows
    gain 24,000 um2. The overflow rose to 64 tracks, and with the pin room fix to 47: the strip is
    the column's channel for the wires along the partition's edge. Not kept.

Slews repaired after the scan chains
    Slews held to the routed limit in the detailed placement stage, before the tree, took the
    global route's repair from 4,410 buffers to 2,555 and its setup from -0.881 ns to -0.493 ns,
    but the overflow rose to 36 tracks and hold at the fast corner to -0.032 ns. Not kept.

Rows beneath the partitions held to 65%
    A partial blockage over the 10 rows beneath the partitions, read by global placement alone,
    left room for the slew buffers and diodes that come there later. The overflow stayed at 14
    tracks and placed setup fell to +0.006 ns. Not kept.

Clock trunks on Metal4 and up
    Two of the AXI clock's nets cross the corner's tightest edge on double width and spacing. With
    the clock nets that reach no register kept to Metal4 and above at global route, 10 tracks
    were left on 8 edges, 3 of them still on that edge, which is within the spread that the other
    global-route tries showed. Not kept, since the later stages would not keep the trunks there.

A derived outline
-----------------

The fix takes the pin room off every area without rows, whatever the outline: the channels, the
partitions' halos, the strip beside the column and the SRAMs' keep-out areas. It carries over to
outlines derived again at the specification's utilization, where these areas stay, and it took
17 to 48 tracks off each tree above. The 12 tracks that it leaves come from the L-shaped cell
area, where every wire between the band and the column turns at the corner below ``u_degree4``,
from the rows under the partitions' pin edges, which fill up after placement, and from the queue
manager's free-list search. A top with more cells in the queue manager and the bank schedule puts
more wires through that corner, more buffers in those rows and more logic into that search, and
none of the placement tries here relieved them.

What was not run
----------------

The routed repair, the ECO, extraction and the sign-off command were not run on the new global
route, so routed timing was not measured. The top was routed with the partition's release views,
not with a partition rebuilt by this flow. ``flow/wire_fit.tcl`` still routes with the flat
Metal2 adjustment, so a new wire fit would not route as global route now does. The global
route's repair takes setup from +0.046 ns to -0.881 ns at the top, which the routed repair has to
mend. The pending list's row for the top's overflow still gives 39 tracks.
