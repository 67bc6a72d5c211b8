pointsman_osc: top at 64% with a shorter partition (first floorplan attempt)
============================================================================

The top was sized at the specification's 64% for the first time since run pointsman_osc-groute-1,
whose switch band, 423 um high, overflowed global route above the SRAM row. The band's height is
what the die has left below the partitions, so this attempt made the partition shorter and wider
(``die_aspect`` 1.61: 950.88 x 1,530.90 um, still at 62%) to give the band the height that it had
at 52%. The east column then shrinks to what is left of the die's width. The host pins' region was
kept at its old size, 400 x 900 um from the north-east corner.

Both runs were made in a scratch build folder with the flow of the commit that adds this record,
with the partition's ``die_aspect`` at 1.61 and the ``pin_regions`` settings named below, taken
through ``make LEVEL=pointsman_osc groute`` at four threads.

::

    floorplan: own area 1834965 um2, partitions 5822809 um2, core 4174.56 x 2082.78 um, die 4193.76 x 2097.90 um
    macros: east column 251.52 um wide, switch band 529.20 um high, SRAM gaps 206.88 um
    cts: slow corner setup wns 0.402 ns, tns 0.000 ns, hold wns 0.229 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 34224 tracks on 7541 gcell edges, 5451 edges short of tracks.
    [INFO GRT-9011] Tightest area (3902.4, 1209.6) (3931.2, 1238.4) um: 754% of what detailed routing can fill
    [ERROR GRT-0116] Global routing finished with congestion.

The die, 8,797,948 um2, is within the goal. The band routes: the congestion map
(``pictures/pointsman_osc-groute-2-congestion.png``, overflow per 10 um, darker is worse) is clear
along the whole band, and all of the overflow lies in the east column, on the host output buffer's
storage (``u_host_out.u_pins.storage``, 16,911 crossings) and the host input FIFO. The column is
252 um wide, and the region reaches 150 um over degree 4, where no cell may stand, so the 724
registers of the region and their read multiplexers were packed into a strip too narrow for their
wiring.

A second run (pointsman_osc-groute-3) moved the region to the foot of the column, 600 x 640 um
where the column meets the band. The column cleared, but the host logic then filled the band's east
end, and the scheduler's write data and the ingress writers overflowed there (213% at 3715, 14 um;
36,776 tracks), with placed setup at -0.007 ns.

=================================  ====================  ====================
Figure                             region at the top      region at the foot
=================================  ====================  ====================
Placed setup WNS (ns)              +0.280                 -0.007
Setup WNS after the tree (ns)      +0.402                 -0.050
Overflow, last pass (tracks)       34,224                 36,776
Edges short of tracks              5,451                  1,145
Tightest area                      754%                   213%
=================================  ====================  ====================

The band's height is therefore not the limit at 64%; the host pins' logic needs a wider column.
