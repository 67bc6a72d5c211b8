osc_degree: wire estimates fitted to extraction
===============================================

The partition was rebuilt by ``make LEVEL=osc_degree final views`` from the flow of run
pointsman_osc-route-12 with two changes: placement, the tree and global route estimate wires with
values fitted to the level's own extraction, at the sign-off command's capacitance scale for each
corner, and the repairs at placement and global route hold slews to the routed limit (0.60 ns).
Run osc_degree-route-12 is the same with the global route's setup margin at 0.15 ns in place of
0.35 ns.

The cause
---------

Before routing the flow estimated wires with the platform's correlation values: 0.173 fF/um for
signal wires, 0.086 fF/um on Metal5 and 2 ohm a cut on Via1 to Via4, whose LEF value is 20 ohm,
and no corner's capacitance scale. After routing it times the extraction at 1.12 times (slow) and
0.88 times (fast) with the kit's via resistances, as sign-off does. The repairs before routing
therefore worked on wires lighter than the ones the routed repair then found.

The same layout (the global routes of run osc_degree-route-10, before detailed routing) was
timed three ways at the slow corner:

=========================================  ===========  =====================  ==============
Parasitics of run osc_degree-route-10      Setup (ns)   Pins over 0.60 ns      Source
=========================================  ===========  =====================  ==============
Platform values, global routes             +0.211       769                    old estimate
Fitted values, global routes               -0.321       1,337                  new estimate
Extraction of the routed wires             -0.174       1,199                  as sign-off
Platform values, placement (after tree)    +0.205       1,022                  old estimate
Fitted values, placement (after tree)      +0.123       1,278                  new estimate
=========================================  ===========  =====================  ==============

The fit
-------

``flow/wire_fit.tcl`` writes, from a routed level's global routes, each net's Steiner length and
its global-route length on each layer and its cuts on each via layer, as parasitics at one unit a
micron. ``scripts/fit_wire_rc.py`` fits them to the nominal extraction of the routed layout
(``5_2_route.spef``): each layer's capacitance against the global routes' lengths, each layer's
resistance against the routed lengths with the vias at the kit's resistances, and the signal and
clock nets against their Steiner lengths, resistance on nets over 100 um only. ``make wire-fit``
runs both and prints the settings:

::

    fit_wire_rc: layer capacitance on 45546 signal nets, total within 2.7%
    fit_wire_rc: vias carry 88% of the signal nets' resistance
    set layer_rc {
      Metal2 {0.45 0.180}
      Metal3 {0.44 0.167}
      Metal4 {0.44 0.137}
      Metal5 {0.44 0.125}
    }
    set wire_rc {
      signal {2.02 0.166}
      clock  {4.45 0.146}
    }

``set_wire_estimates`` in ``flow/load.tcl`` gives these to ``set_layer_rc`` and ``set_wire_rc``
for each loaded corner, the capacitance times 1.12 at the slow corner and 0.88 at the fast one,
and the via layers their LEF resistances.

Results
-------

::

    groute: slow corner setup wns -0.432 ns, tns -9.604 ns, hold wns 0.189 ns, tns 0.000 ns
    groute: 0 pins over the routed slew limit of 0.60 ns
    repair: slow corner setup wns 0.171 ns, tns 0.000 ns, hold wns 0.226 ns, tns 0.000 ns
    repair: 6 pins over the routed slew limit of 0.60 ns
    [INFO RSZ-0034] Found 3 slew violations.
    eco: nothing to mend
    final: 48947 cells without fill, 863264 um2 of cells, utilization 70.0%

With the fitted values the repaired global routes read +0.149 ns and the extracted layout +0.171
ns, against +0.190 ns and -0.174 ns in run osc_degree-route-10. The global route's setup margin of
0.35 ns was set while its estimate read about 0.3 ns better than extraction; at 0.15 ns (run
osc_degree-route-12) the result is the same for 6,500 um2 less.

==========================================  ===================  ===================  ===================
Figure                                      osc_degree-route-10  osc_degree-route-11  osc_degree-route-12
==========================================  ===================  ===================  ===================
Global route setup margin (ns)              0.35                 0.35                 0.15
Setup after the tree, slow (ns)             +0.224               +0.174               +0.174
Global routes after repair, slow (ns)       +0.190               +0.149               +0.110
Routed setup before repair, slow (ns)       -0.174               +0.171               +0.172
Slew violations of the routed repair        269                  3                    2
Buffers of the routed repair (slew, setup)  181, 0               0, 6                 0, 32
Flow setup, slow (ns)                       +0.093               +0.325               +0.318
Flow hold, fast (ns)                        +0.066               +0.091               +0.100
Cell area (um2)                             837,386              863,264              856,734
Utilization (flow)                          68.3%                70.0%                69.6%
==========================================  ===================  ===================  ===================

The work moved ahead of routing, but at 2 to 3% more area: the repair before routing buffers on
estimates, which stray from extraction net by net (14.7% rms on nets over 5 fF), and it put
780 buffers into 776 nets at global route where the routed repair had put 181 buffers. Neither run
was timed by the sign-off command. The same flow over the top (run pointsman_osc-route-13) put the
top over its utilization band.
