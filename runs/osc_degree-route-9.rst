osc_degree: partition with a Metal4 supply pair every 36.48 um
===============================================================

The partition was rebuilt from commit c7db707 by ``make LEVEL=osc_degree final gds views``. The
only change from run osc_degree-route-8 is the pitch of the Metal4 supply pairs, 36.48 um in place
of 72.96 um, so that the Metal1 rails reach a Metal1-to-Metal4 via stack every 36.48 um instead of
every 72.96 um.

The failing lines
-----------------

In the release sign-off of run osc_degree-route-8 (osc_degree-signoff-9), the project's
electromigration check failed on one Metal1 segment, a 0.16 um finger of the VSS pin of
``_57318_`` (``sg13g2_a21o_1``, at 527.7, 380.6 um) beside the SRAM ``u_tx_ram.u_ram``:

::

    osc_degree summary at 1.25 times peak, limit 70% of half the LEF value
      Metal1     wire    463046   1.018  0.0570 mA  0.0560 mA     1  VSS 527.695 380.552 to 527.695 382.220, 0.16 um wide

The cause
---------

The cell draws 0.08 uW. The 45.6 uA in the IR run's current file runs along the VSS rail at
y = 381.78 um, which reaches via stacks only at x = 460.56 and 533.52 um, and the solver's model
of the rail and of the pin shapes that overlap it takes that current from the rail through the
finger and back: in the current file the finger and two short resistors beside it carry 45.6 uA,
while the rail segments at either end of that chain carry 0.1 to 1.8 uA. The file does not
balance at such places: of the 222,620 Metal1 nodes of the VSS file that join two resistors and
no cell terminal, 51,865 differ by more than 1 uA between their two resistors. The figure of a
single Metal1 pin segment is therefore the solver's division of a rail's current between
overlapping shapes rather than a current density in the drawn metal. What the design decides is
the current that a rail carries, which grows with the distance between via stacks.

The earlier reading of this figure, that the current matched the SRAM's 44.8 uA and so was the
macro's current placed at the cell, does not hold: the 108 Metal4-to-Metal5 vias over that SRAM
carry 51.4 uA in the same file, so the SRAM's current enters the grid at its own pins.

The fix
-------

A Metal4 pair every 36.48 um halves the length of rail that feeds each via stack. The grid adds
one VDD and one VSS Metal4 stripe between each pair of the old ones, with their via stacks to the
rails; the layout otherwise comes from the same settings.

::

    grid: VDD TopMetal1 42 Metal5 42 Metal4 46 Metal1 211
    grid: VSS Metal5 43 TopMetal1 42 Metal4 47 Metal1 211
    cts: slow corner setup wns 0.224 ns, tns 0.000 ns, hold wns 0.295 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
    repair: 0 violations left by the router
    eco: slow corner setup wns 0.330 ns, tns 0.000 ns, hold wns 0.230 ns, tns 0.000 ns
    final: 0 router rule violations
    final: 0 antenna faults
    final: 47866 cells without fill, 853799 um2 of cells, utilization 69.4%
    final: fast corner setup wns 0.867 ns, tns 0.000 ns, hold wns 0.057 ns, tns 0.000 ns

The sign-off command's IR run (``signoff run signoff/osc_degree.toml --only ir``, on a layout whose
DEF is identical by SHA-256 to this run's) and the project's electromigration check on its
currents:

::

    PASS  ir           2 of 2 items passed, 956 s
    osc_degree summary at 1.25 times peak, limit 70% of half the LEF value
      Metal1     wire    476899   0.562  0.0315 mA  0.0560 mA     0  VSS 632.465 1455.300 to 632.535 1455.845, 0.16 um wide
      Metal4     wire      9882   0.068  0.0874 mA  1.2880 mA     0  VSS 387.600 1561.140 to 387.600 1568.700, 1.84 um wide
      Metal5     wire     30504   0.047  0.0661 mA  1.4000 mA     0  VSS 386.400 1563.030 to 388.920 1563.030, 2.00 um wide
      TopMetal1  wire     15204   0.011  0.2256 mA 21.0000 mA     0  VSS 817.320 1563.030 to 822.360 1563.030, 4.00 um wide
    PASS electromigration: 0 failures

In that run's VSS file, 49,355 of 232,315 such Metal1 nodes still differ by more than 1 uA; the
check reads every segment as the file gives it.

==================================  ===================  ===================
Figure                              osc_degree-route-8   osc_degree-route-9
==================================  ===================  ===================
Metal4 pair pitch (um)              72.96                36.48
Flow setup, slow (ns)               +0.200               +0.330
Flow hold, fast (ns)                +0.033               +0.057
Global route overflow (tracks)      2                    4
Cells without fill                  47,009               47,866
Cell area (um2)                     838,503              853,799
IR drop, VDD / VSS                  0.11% / 0.10%        0.06% / 0.05%
Metal1, worst of the limit          1.018                0.562
==================================  ===================  ===================

The cell area grew by 1.8%: the routed repair and ECO added 857 cells more than in run
osc_degree-route-8, where the new via stacks changed the routes. The whole sign-off of this
partition is in the release record.
