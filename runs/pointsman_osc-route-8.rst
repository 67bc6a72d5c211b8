pointsman_osc: top rebuilt for the sign-off misses of run pointsman_osc-signoff-4
==================================================================================

The top was rebuilt from commit 901aaeb on the partition of run osc_degree-route-8, with the same
floorplan and die as run pointsman_osc-route-6. Four misses of run pointsman_osc-signoff-4 had a
cause in the flow, and each got its fix in the clock tree or the routed ECO stage.

- The clock divider's flip-flop hung on the trunk net ``clknet_leaf_0_clk``, which also drives two
  upper-level buffers across the band, and saw 287 ps of clock slew at the typical corner. After
  the tree is built, a register on a net that also drives tree buffers now gets a buffer of its
  own (``trunk_sink_buffer``).
- The ECO's rounds repaired setup and hold only, and left ``u_switch.u_buf_ram1.u_ram/A_DIN[56]``
  at 0.808 ns of slew. Each round now runs ``repair_design`` against the libraries' own limits
  first. The flow's tighter routed limit of 0.35 ns stays off in the ECO, because 2,334 routed
  nets exceed it at the slow corner and repairing them would move most of the layout.
- Scan-mode hold from ``rst_n`` to the first stage of its synchronizer, which stands beside the
  pin, missed by 0.072 ns at the fast corner. The ECO puts a ``sg13g2_dlygate4sd3_1`` ahead of
  each reset synchronizer's first stage. The functional modes bound these paths to one period,
  6.25 ns, and the delay cell adds about 0.55 ns at the slow corner.
- Setup from ``host_out_tready`` into the host output buffer missed by 0.072 ns, with a one-size
  hold buffer on the pin's net costing 0.306 ns at the slow corner. The ECO now upsizes such a
  buffer where setup runs short (``eco_port_hold_cell``). In this build the tree's repair left no
  hold buffer on that pin, and the path reads +0.494 ns in the flow, so the step had nothing to do.

::

    cts: 1 registers on trunk net clknet_leaf_0_clk moved to their own sg13g2_buf_4
    cts: slow corner setup wns 0.341 ns, tns 0.000 ns, hold wns 0.183 ns, tns 0.000 ns
    repair: slow corner setup wns -0.810 ns, tns -5.999 ns, hold wns 0.310 ns, tns 0.000 ns
    eco: slow corner setup wns -1.148 ns, tns -11.537 ns, hold wns 0.307 ns, tns 0.000 ns
    eco: sg13g2_dlygate4sd3_1 ahead of u_reset_ctrl.u_core_sync.meta$_DFF_P_/D from rst_n
    eco: round 1, 0 violations left by the router
    eco: slow corner setup wns -0.081 ns, tns -0.081 ns, hold wns 0.309 ns, tns 0.000 ns
    eco: 0 pins over their slew limits
    eco: round 2, 0 violations left by the router
    eco: slow corner setup wns 0.027 ns, tns 0.000 ns, hold wns 0.322 ns, tns 0.000 ns
    final: 0 router rule violations
    final: 94804 cells without fill, 1768274 um2 of cells, utilization 91.7%
    final: fast corner setup wns 2.137 ns, tns 0.000 ns, hold wns 0.074 ns, tns 0.000 ns

The sign-off command's timing group on this layout (``signoff run signoff/pointsman_osc.toml
--only timing``) passed every item but the pending rows of the four misses, which it asked to
remove:

::

    FAIL  slack        72 of 74 items passed, 226 s
            fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            fail pending/hold/scan/*: nothing fails under the pending row ...: remove the row
    FAIL  clocks       30 of 31 items passed, 507 s
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
    figures: period_ns=6.25 setup_slack_ns=0.097502 hold_slack_ns=0.090369 timed_endpoints=1.3152e+05

==============================  =====================  =====================
Figure                          pointsman_osc-route-6  pointsman_osc-route-8
==============================  =====================  =====================
Flow setup, slow (ns)           +0.003                 +0.027
Flow hold, fast (ns)            +0.069                 +0.074
Sign-off setup (ns)             -0.072                 +0.098
Sign-off hold (ns)              -0.072 (scan)          +0.090
Slew over the library limit     1 pin (0.808 ns)       none (worst 0.354 ns)
Clock slew, typical (ps)        287 (divider)          84
Flat timing, own check          45 of 46               46 of 46
Cells without fill              94,929                 94,804
Routed utilization              75.14%                 74.79%
==============================  =====================  =====================

The flat timing check (``make flat-timing``) passed at every mode and corner once its row for the
scan-mode hold miss was removed; its worst figures are setup +0.027 ns and hold +0.033 ns. The
routed utilization is still over the layout report's band of 63% to 74%.

The sign-off command's IR run on this layout (``--only ir``) passed at 0.536% on VDD, and the
project's electromigration check on its currents failed on 10 Metal1 segments, all on the VSS rail
at y = 1,769.04 um in the east column, at worst 1.473 times the limit: the Metal1 pins of the
tree's buffers for the host pins' region, which stood in one row along the region's lower edge,
and one segment of the rail between them. Run pointsman_osc-route-9 releases that region after
detailed placement.
