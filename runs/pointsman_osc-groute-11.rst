pointsman_osc: the queue manager's tables in a region of their own (not kept)
==============================================================================

The top was rebuilt to global route by ``make LEVEL=pointsman_osc groute`` from commit 10cb059
with one change in global placement: a region across the east column held the queue manager's
cell tables (``next_cell``, ``cell_bytes``, ``cell_final`` and ``cell_source``, 2,560 registers)
with the gates that feed them alone and those whose inputs come mostly from them, which are the
write logic and the read multiplexers. The region was sized at 85%, the density of the rest of
the column, and released after detailed placement as the host pins' region is. Two places were
tried, each in a build of its own.

The cause
---------

In run pointsman_osc-groute-10 the 357 tracks left in the east column lie between 900 and 1,400
um, among the tables, which the placer had strung over 1,030 um of the column (``next_cell`` from
767 to 1,183 um, ``cell_bytes`` up to 1,542 and ``cell_source`` up to 1,796). The nets that cross
those gcells are the tables' write data, read addresses and multiplexer wires, and the host ports'
buses between the switch band and the host pins, most of them on buffers 300 um or more apart.
Their readers (``d2_cell``, ``head_cell``, ``head_bytes``, ``tail_cell``) stand at the column's
foot, between 260 and 700 um.

The runs
--------

At the column's foot, beside the readers (from 467.5 um)
    The group held 11,120 cells (236,779 um2) in 390 x 714 um. Placed setup was -0.061 ns and
    the tree's repair met setup by 0.096 ns, but the first global routes overflowed by 23,374
    tracks, 21,110 of them on vertical edges inside the region (500 to 1,200 um). Stopped in the
    repair.

Below the host pins' region (from 1,100 um)
    Placed setup fell to -2.085 ns, since the tables' read paths now ran 700 um up the column. The
    first global routes left 1,193 tracks, the repair's incremental routes 3,209 and the full
    route after them 2,544, of which 2,095 lie at the region's lower edge (1,100 to 1,300 um).
    Setup after the repair read -1.366 ns.

::

    global: 11120 cells of queue_tables (2560 named, 236779 um2) kept in 390.0 x 714.4 um of the east column from 467.5 um
    [INFO GRT-9010] 11435 gcell edges exceed the adjusted capacity by 23374 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (3844.8, 907.2) (3873.6, 936.0) um: 129% of what detailed routing can fill; 7.8% of the die is above 100%.
    global: 11120 cells of queue_tables (2560 named, 236779 um2) kept in 390.0 x 714.4 um of the east column from 1100.0 um
    [INFO GRT-9010] 898 gcell edges exceed the adjusted capacity by 1193 tracks; all have free tracks.
    [INFO GRT-9010] 1686 gcell edges exceed the adjusted capacity by 2544 tracks; all have free tracks.

==================================  =======================  ===============  ================
Figure                              pointsman_osc-groute-10  Region at foot   Region up high
==================================  =======================  ===============  ================
Placed setup, slow (ns)             +0.091                   -0.061           -2.085
Setup after the tree, slow (ns)     +0.170                   +0.096           +0.069
Overflow, first routes (tracks)     343                      23,374           1,193
Overflow after the repair (tracks)  511                      not reached      2,544
Setup after the repair, slow (ns)   -0.955                   not reached      -1.366
==================================  =======================  ===============  ================

Packed at the density of the column, the tables' own wiring needs more vertical tracks than the
column has: a 128-entry table read through two multiplexers and written from three addresses
puts its demand along the column, whatever its place. The tables route only where the placer
spreads them among cells of lower wire demand, so the region is not kept.
