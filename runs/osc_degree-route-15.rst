osc_degree: fitted wire estimates and slews repaired at global route
=====================================================================

The partition was rebuilt by ``make LEVEL=pointsman_osc final``, which builds it first, from the
files of commit 34d880e: wires estimated before routing with the values fitted to the extraction of
run osc_degree-route-10, slews held to the routed limit (0.60 ns) by the global route's repair, and
no setup repair at global route. Run osc_degree-route-10 is the layout before.

Each stage reports setup, hold and the pins over the routed slew limit with the parasitics that
it reads: the estimates before routing and the extraction at the sign-off command's scale after.
The figures of run osc_degree-route-10 before routing were measured afterwards on its saved
stages with the platform's values, which it used.

::

    detail: 1219 pins over the routed slew limit of 0.60 ns
    cts: 1250 pins over the routed slew limit of 0.60 ns
    groute: 5 pins over the routed slew limit of 0.60 ns
    repair: slow corner setup wns -0.223 ns, tns -7.807 ns, hold wns 0.270 ns, tns 0.000 ns
    repair: 14 pins over the routed slew limit of 0.60 ns
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    eco: nothing to mend
    final: 47527 cells without fill, 842312 um2 of cells, utilization 68.6%
    PASS osc_degree slow utilization: 68.59% (61% to 72%)

The sign-off command's timing checks (``signoff run signoff/osc_degree.toml --only
slack,electrical``) passed:

::

    PASS  electrical   28 of 28 items passed, 107 s
    PASS  slack        63 of 63 items passed, 107 s
    figures: period_ns=6.25 setup_slack_ns=0.071613 hold_slack_ns=0.087746

====================================  ===================  ===================
Stage and figure                      osc_degree-route-10  osc_degree-route-15
====================================  ===================  ===================
Placed: setup, slow (ns)              +0.288               +0.230
Placed: pins over 0.60 ns             980                  1,219
Placed: buffers inserted              1,841                1,560
Placed: cell area (um2)               817,329              819,826
After the tree: setup / hold (ns)     +0.224 / +0.096      +0.150 / +0.099
After the tree: pins over 0.60 ns     1,022                1,250
Global route: setup / hold (ns)       +0.190 / +0.101      -0.497 / +0.101
Global route: pins over 0.60 ns       769                  5
Global route: buffers inserted        1,114                815
Global route: overflow handed on      4 tracks             0 tracks
Routed before ECO: setup / hold (ns)  -0.174 / +0.088      -0.223 / +0.070
Routed before ECO: pins over 0.60 ns  1,199                14
Routed ECO: slew violations           269                  5
Routed ECO: buffers (slew, hold)      181, 40              2, 63
Routed ECO: cells resized             107                  71
Final: setup / hold in the flow (ns)  +0.093 / +0.066      +0.101 / +0.089
Final: sign-off setup / hold (ns)     +0.141 / +0.059      +0.072 / +0.088
Final: cell area (um2)                837,386              842,312
Routed utilization (layout report)    68.25%               68.59%
====================================  ===================  ===================

Hold is reported at the fast corner, setup at the slow one. Global route's setup is that of its
estimate after the repair, which no longer repairs setup; the routed repair then mends it from
-0.223 ns by resizing 71 cells for 863 ends under its 0.40 ns margin. The first global routes
left 2 tracks of overflow, which its repair's incremental routing cleared. The sign-off setup
slack is 0.069 ns less than at release 1.1 and now reads 0.029 ns below the flow's own.

Refitted on this layout, ``make LEVEL=osc_degree wire-fit`` gives the layers 0.164, 0.174, 0.137
and 0.132 fF/um and the signal and clock nets 0.168 and 0.145 fF/um, within 9% of the values the
layout was built with.
