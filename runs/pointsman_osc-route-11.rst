pointsman_osc: top over the partition of run osc_degree-route-10
================================================================

The top was rebuilt from commit 0b36cc5 by ``make LEVEL=pointsman_osc final gds final-picture``,
over the partition of run osc_degree-route-10. Its settings are those of run
pointsman_osc-route-10 (routed slews held to 0.50 ns). The clock tree step's new rule, that an
SRAM's clock cell hangs only on a node that can drive one more pin, changed nothing at the top:
its four SRAM cells hang on nodes that drive fewer than eight pins.

The partition's new timing views changed the top's placement and tree from synthesis on. The
top's registers now see 3.10 ns of tree insertion at the SRAMs' read registers, against 2.54 ns in
run pointsman_osc-route-10, and the routed repair found 5,882 slew violations and inserted 4,772
buffers in 4,573 nets.

::

    detail: setup wns 0.132 ns, tns 0.000 ns, hold wns -0.559 ns, utilization 89.8%
    cts: u_switch.u_buf_ram0.u_ram clock 2.771 ns, was 3.053, read registers 3.097 ns, lead 0.326 ns, through sg13g2_buf_8 from clknet_10_2_0_clk
    [INFO GRT-9038] Overflow: 17080 tracks on 10158 gcell edges, 73 edges short of tracks.
    [INFO RSZ-0034] Found 5882 slew violations.
    [INFO RSZ-0038] Inserted 4772 buffers in 4573 nets.
    eco: slow corner setup wns -2.087 ns, tns -16.461 ns, hold wns 0.252 ns, tns 0.000 ns
    eco: slow corner setup wns 0.055 ns, tns 0.000 ns, hold wns 0.257 ns, tns 0.000 ns
    final: 0 router rule violations
    final: 0 antenna faults
    final: 92701 cells without fill, 1737399 um2 of cells, utilization 91.4%
    final: fast corner setup wns 2.119 ns, tns 0.000 ns, hold wns 0.092 ns, tns 0.000 ns

The layout report puts the routed top at 73.71% (band 63% to 74%), and the floorplan check puts
it at 64.5% at the floorplan and 69.0% placed. The sign-off command's timing group
(``signoff run signoff/pointsman_osc.toml --only timing``) passed in full:

::

    PASS  electrical   28 of 28 items passed, 233 s
    PASS  slack        72 of 72 items passed, 234 s
    figures: period_ns=6.25 setup_slack_ns=0.11101 hold_slack_ns=0.051531 timed_endpoints=1.3152e+05 exceptions=11 excepted_endpoints=788 max_delays_ns=6.25

==============================  ======================  ======================
Figure                          pointsman_osc-route-10  pointsman_osc-route-11
==============================  ======================  ======================
Partition under it              osc_degree-route-9      osc_degree-route-10
Flow setup, slow (ns)           +0.079                  +0.055
Flow hold, fast (ns)            +0.101                  +0.092
Sign-off setup (ns)             +0.128                  +0.111
Sign-off hold (ns)              +0.103                  +0.052
Cells without fill              91,917                  92,701
Routed utilization              72.89%                  73.71%
==============================  ======================  ======================

The routed utilization stands 0.29 points inside the layout report's band. The whole sign-off of
this top is in the release record.
