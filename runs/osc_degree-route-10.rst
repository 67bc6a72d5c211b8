osc_degree: SRAM clock cells within the fanout limit
====================================================

The partition was rebuilt from commit 0b36cc5 by ``make LEVEL=osc_degree final gds views
final-picture``. The only change from run osc_degree-route-9 is in the clock tree step, which now
hangs an SRAM's own clock cell only on a tree node that can drive one more pin.

The failing lines
-----------------

The whole sign-off of run osc_degree-route-9 (run osc_degree-signoff-10, ``signoff run
signoff/osc_degree.toml`` at commit 7f25c72) passed 29 checks and failed one:

::

    FAIL  electrical   19 of 28 items passed, 177 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_5_0_0_clk/Y 9 (at most 8)
            (the same in each of the three modes at each of the three corners)
    figures: ... cell_area_um2=8.538e+05 ... power_mw=69.132 period_ns=6.25 setup_slack_ns=0.34348 hold_slack_ns=0.053412 ...
    SIGNOFF FAIL osc_degree (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The cause
---------

After the tree is built, each SRAM's clock pins move to a cell of their own, hung on the tree
node whose arrival comes nearest the SRAM's read registers' mean arrival less the lead. The step
chose among the nodes by arrival alone. With the denser grid of run osc_degree-route-9 the tree
came out differently, and the cells of ``u_rx_ram0`` and ``u_rx_ram1`` were both hung on
``clknet_5_0_0_clk``, whose buffer already drove seven leaf buffers: nine pins against the cells'
fanout limit of eight. In the earlier layouts no chosen node happened to be full.

The fix
-------

A node is a candidate only if its driver stays within ``clock_leaf_size`` (8) with the SRAM's cell
on it, and the step stops with an error if no node qualifies.

::

    cts: u_rx_ram0.u_ram clock 0.914 ns, was 1.113, read registers 1.155 ns, lead 0.241 ns, through sg13g2_inv_8 from clknet_5_0_0_clk
    cts: u_rx_ram1.u_ram clock 0.928 ns, was 1.118, read registers 1.169 ns, lead 0.241 ns, through sg13g2_buf_8 from clknet_4_0_0_clk
    cts: u_tx_ram.u_ram clock 0.912 ns, was 1.118, read registers 1.160 ns, lead 0.248 ns, through sg13g2_inv_8 from clknet_5_7_0_clk
    final: 0 router rule violations
    final: 0 antenna faults
    final: 46815 cells without fill, 837386 um2 of cells, utilization 68.3%
    final: slow corner setup wns 0.093 ns, tns 0.000 ns, hold wns 0.316 ns, tns 0.000 ns
    final: fast corner setup wns 0.769 ns, tns 0.000 ns, hold wns 0.066 ns, tns 0.000 ns

Every clock net of the routed partition drives at most eight pins (counted from the DEF).

The whole sign-off of this partition (run osc_degree-signoff-11, ``signoff run
signoff/osc_degree.toml --record`` on the layout of commit 0b36cc5) passed and wrote its figures to
``runs/signoff.csv``:

::

    PASS  electrical   28 of 28 items passed, 217 s
    PASS  slack        63 of 63 items passed, 220 s
    PASS  lvs          10 of 10 items passed, 1097 s
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 2003 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=8.3739e+05 wire_length_um=2.0568e+06 power_mw=69.064 period_ns=6.25 setup_slack_ns=0.141 hold_slack_ns=0.059472 ...
    SIGNOFF PASS osc_degree: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's electromigration check on that run's currents passes, its worst Metal1 segment at
0.572 of the limit (a 0.26 um VDD pin segment at 560.3, 1,202.0 um); the IR drop is 0.06% on VDD and
0.05% on VSS.

==================================  ===================  ====================
Figure                              osc_degree-route-8   osc_degree-route-10
==================================  ===================  ====================
Metal4 pair pitch (um)              72.96                36.48
Sign-off setup (ns)                 +0.172               +0.141
Sign-off hold (ns)                  +0.019               +0.059
Cells without fill                  47,009               46,815
Cell area (um2)                     838,503              837,386
Routed utilization (layout report)  68.33%               68.25%
IR drop, VDD / VSS                  0.11% / 0.10%        0.06% / 0.05%
Metal1, worst of the limit          1.018                0.572
Power (mW)                          69.12                69.06
==================================  ===================  ====================
