pointsman_osc: first clock tree and global route
================================================

The top was taken from its placement (pointsman_osc-place-15) through the clock tree and global
route with the partition's stage scripts and the same clock and repair settings. The run was not
taken to detailed routing: global route left a large overflow.

Clock tree
----------

A first attempt found hold slack near -41 ns on thousands of endpoints, all from ``rst_axi_n``
and ``scan_en`` into the AXI registers. The flow's own constraint mode gave these pins eight cycles
for setup, counted in capture periods, and seven back for hold, counted in launch periods. With
``clk_axi`` at twice the core period the hold edge landed about 44 ns late. Both counts are now in
capture periods (``-hold -end 7``), which puts the hold check back on the launch edge for the AXI
registers as for the core ones. The sign-off modes do not use these exceptions.

::

    cts: u_switch.u_buf_ram0.u_ram clock 2.953 ns, was 3.243, read registers 3.296 ns, lead 0.343 ns
    cts: before repair, setup wns 0.015 ns, hold wns -0.431 ns
    cts: 445 trunk nets on double width and spacing
    cts: slow corner setup wns 0.068 ns, tns 0.000 ns, hold wns 0.206 ns, tns 0.000 ns
    cts: fast corner setup wns 1.698 ns, tns 0.000 ns, hold wns -0.015 ns, tns -0.039 ns

The insertion delay of about 3 ns spans the whole 4.2 mm die from the west clock pin. The
partitions' clock pins are balanced only as sinks of the same tree; the latency that their timing
views give is not yet taken into account, so flat timing across the hierarchy is still to be run.

Global route
------------

::

    [INFO GRT-9038] Overflow: 15937 tracks on 11378 gcell edges, 380 edges short of tracks.
    groute: slow corner setup wns -1.327 ns, tns -98.940 ns, hold wns 0.096 ns, tns 0.000 ns
    groute: 83595 cells, utilization 89.9%

The congestion report puts the overflow in horizontal edges of the switch band just north of the
SRAM row (y of 130 to 150 um), on the bank scheduler's write data and address, the registered
bank read data and the SRAM outputs. The band was sized from the synthesized area at 64%, but the
scan flip-flops, the repair buffers and the clock tree bring the placed utilization to about 90%.

================================  ==================  ==================
Figure                            Clock tree          Global route
================================  ==================  ==================
Setup WNS, slow corner            0.068               -1.327
Setup TNS, slow corner            0.000               -98.940
Hold WNS, fast corner             -0.015              0.072
Overflow (tracks)                                     15,937
Cells                             83,650              83,595
================================  ==================  ==================

Next
----

The switch band must grow, or the switch must shrink, before the top is routed in detail: the
floorplan should size the band from the placed area with scan flip-flops and repair buffers, and
the switch's cell metadata and half-cell buffers in flip-flops are the largest share of its
70,810 cells. Detailed routing, the top's scan threading through the partitions and the top's
sign-off were not run.
