pointsman_osc: final top layout of the session
==============================================

The top and partition of commit 33adb77, built by ``make LEVEL=osc_degree final gds views`` and
``make LEVEL=pointsman_osc final gds`` with four threads (in a scratch build folder first, then
rebuilt in place: the final DEFs of both builds are byte for byte equal). Against run
pointsman_osc-route-2 the changes are:

* each constant output of the partition has its own tie cell at its pin (partition run
  osc_degree-route-7);
* the north strip's blockages are removed after placement, so hold cells of the degree pins'
  nets stand beside their port buffers;
* TopMetal2 straps of 14 um instead of 10 um;
* routed repair holds the top's slews to 0.35 ns;
* a region keeps the host input FIFO and the host output pins' logic within 650 x 700 um of the
  north-east corner, under their pins.

Results
-------

::

    global: 724 cells of host_pins kept within 650.0 x 700.0 um of the north-east corner
    cts: 145 strip blockages removed ahead of repair
    final: 0 router rule violations
    final: 91739 cells without fill, 1724395 um2 of cells, utilization 84.6%
    final: slow corner setup wns 0.117 ns, tns 0.000 ns, hold wns 0.289 ns, tns 0.000 ns
    final: fast corner setup wns 2.095 ns, tns 0.000 ns, hold wns 0.098 ns, tns 0.000 ns

================================  ===================  ===================
Check (own scripts)               pointsman_osc-route-2  pointsman_osc-route-3
================================  ===================  ===================
Flat timing, worst setup (ns)     +0.307               +0.118
Flat timing, worst hold (ns)      +0.044               +0.070
Scan shift, top                   8 of 8               8 of 8
Reset four-state, final netlists  6 of 6               6 of 6
Layout report, top utilization    58.15%               59.25%
TopMetal2 spacing                 none closer          none closer
================================  ===================  ===================

Sign-off's ``--only`` checks of this layout before the whole run gave electrical 28 of 28 and
one setup endpoint at -0.120 ns inside the switch (listed in ``signoff/pending``); with the 14 um
straps but before the region and slew changes, ir gave 0.43%.
