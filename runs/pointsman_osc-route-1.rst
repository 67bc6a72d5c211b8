pointsman_osc: a taller switch band, chains through the partitions, first routed top
===================================================================================

The top was taken from synthesis to the final database with the partition views and the top
netlist of commit 1956990, after the changes below to the top's settings and the chain step. The
stage scripts were run one by one on a copy of the flow folder at the four threads that the
Makefile pins, so the figures repeat with ``make LEVEL=pointsman_osc final`` on the same inputs.

Cause and fix
-------------

Global route of the first clock tree (pointsman_osc-groute-1) overflowed by 15,937 tracks, 14,363
of them on Metal3, all in the switch band just north of the SRAM row. The band carries the four
banks' write and read buses east-west, and Metal3 and Metal5 are its only horizontal layers.
Two changes together removed the overflow:

* the top's utilization went from 64% to 52% (the plan's measure, which counts SRAMs, halos and
  channels as used), so the band grew from 423 um to 503 um and the die to 4321.92 x 2162.16 um;
* global route keeps 70% of the Metal3 tracks at the top instead of 50%.

A trial at 55% still left 907 tracks over the adjusted capacity and 3.9% of the die above what
detailed routing can fill.

The chain step now threads the top: chain *k* continues from ``u_degree4/scan_out[k]`` through
the top's 15,919 flip-flops, westward, to ``scan_out[k]``. Two faults showed up on the way and
were fixed in the step. The divider's output flip-flop drove the next scan input straight from
the divided clock's net, which the tree builder then buffered as clock, leaving a hold miss of
-1.69 ns; the step now taps that flip-flop through a buffer of its own that the tree builder
may not touch. A lockup latch before ``scan_out`` left the pin half a period and failed the port
budget by 36 ps; the top's chains now end without one.

Results
-------

::

    [INFO GRT-9010] 77 gcell edges exceed the adjusted capacity by 105 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (3211.2, 388.8) (3240.0, 417.6) um: 109% of what detailed routing can fill; 0.9% of the die is above 100%.
    route: 0 violations left by the router
    final: 0 router rule violations
    final: 0 antenna faults
    final: 85694 cells without fill, 1646347 um2 of cells, utilization 83.7%
    final: slow corner setup wns 0.310 ns, tns 0.000 ns, hold wns 0.237 ns, tns 0.000 ns
    final: fast corner setup wns 2.094 ns, tns 0.000 ns, hold wns 0.097 ns, tns 0.000 ns

================================  ==================  ==================
Figure                            groute-1            route-1
================================  ==================  ==================
Utilization setting               64%                 52%
Die (um)                          4165.44 x 2082.78   4321.92 x 2162.16
Global route overflow (tracks)    15,937              0 short of tracks
Router violations                 not routed          0
Setup WNS, slow (ns)              -1.327 (groute)     +0.310 (final)
Hold WNS, fast (ns)               +0.072 (groute)     +0.097 (final)
================================  ==================  ==================

The utilization that the layout tool prints counts the partitions and SRAMs as cells, so 83.7%
is not the band's fill.

Not done in this run
--------------------

The partition views are those of commit 1956990, before the transmit ring change, so the run
must be repeated on the new partition. No GDS, sign-off or scan shift simulation was run, and the
scan enable's buffer tree came out 32 levels deep.
