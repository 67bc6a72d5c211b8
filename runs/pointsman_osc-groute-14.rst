pointsman_osc: Metal3 adjustment of 0.2 at the top
===================================================

Global route was run again on the tree of run pointsman_osc-groute-12 (the same as that of run
pointsman_osc-route-15), from commit 3514df5 with one setting changed: global route keeps 80% of
Metal3's tracks for routing instead of 70%.

The cause
---------

Of the 245 tracks that run pointsman_osc-groute-12 left, 149 were on horizontal edges of the
switch band between 1,200 and 2,800 um, just above the switch SRAMs, 114 of them on Metal3. The
nets there are the switch's east-west datapath: the scheduler's SRAM write data (``ram_din``, 237
of the 2,252 nets named), the SRAMs' read data and ``read_data_q``, the ingress FIFOs' output
data and the egress transmit data. Metal3 is the first horizontal layer above the cells, whose
pins are on Metal1 and reached through Metal2, so it needs less room for them than Metal2 does.

The fix
-------

``route_adjustments`` takes Metal3 to 0.2 at the top; the partition keeps 0.5.

::

    [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
    [INFO RSZ-0038] Inserted 4705 buffers in 4652 nets.
    [INFO RSZ-0032] Inserted 313 hold buffers.
    [INFO GRT-9010] 251 gcell edges exceed the adjusted capacity by 255 tracks; all have free tracks.
    [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 49 tracks; all have free tracks.
    groute: slow corner setup wns -0.893 ns, tns -32.511 ns, hold wns 0.289 ns, tns 0.000 ns
    groute: fast corner setup wns 2.147 ns, tns 0.000 ns, hold wns 0.042 ns, tns 0.000 ns
    groute: 174 pins over the routed slew limit of 0.50 ns

Of the 49 tracks left, 10 lie on horizontal edges of the band, and 39 on vertical edges where the
east column meets the band (3,795 to 4,010 um, 446 to 504 um, on the degree 0 and 1 egress ports'
signals and the tree's trunk nets) and among the ``next_cell`` table at 1,000 um (9). The router was
still gaining in its last rounds (56, 51, 49 tracks). A limit of 100 rounds for the route after the
repair changed nothing: the router ended after the same 26 passes with the same 49 tracks, and the
setting was dropped.

=========================================  =======================  =======================
Figure                                     pointsman_osc-groute-12  pointsman_osc-groute-14
=========================================  =======================  =======================
Metal3 tracks for routing                  549,046                  629,262
Overflow, first routes (tracks)            167                      48
Overflow, repair's incremental routes      702                      255
Overflow after the repair (tracks)         245                      49
Switch band, horizontal (tracks)           149                      10
East column and its foot (tracks)          88                       39
Global route wire length after repair      9.32 m                   9.22 m
Setup after the repair, slow (ns)          -0.939                   -0.893
Hold after the repair, fast (ns)           +0.013                   +0.042
=========================================  =======================  =======================

The run stopped at global route.
