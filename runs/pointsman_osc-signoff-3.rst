pointsman_osc: whole sign-off of the final top, recorded
========================================================

``signoff run signoff/pointsman_osc.toml --record`` from a clean checkout of commit d86c55d, on the
top of run pointsman_osc-route-3 (layout of commit 33adb77) and the partition of run
osc_degree-route-7, after the partition's whole run osc_degree-signoff-6. Every check ran; drc
took 85 minutes. The figures are in ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL pointsman_osc (not signed off): 27 passed; failed: ir, levels; open: slack; not applicable: frozen, rebuilt, faults, record
    OPEN  slack        70 of 72 items passed
            fail setup/func/slow_1p08V_125C: -0.12049 ns (at least 0), u_switch.g_degree[1].u_egress.free_queue[2]$_DFFE_PP0P_/Q to u_switch.u_queue_manager.queue_count[167]$_DFF_PP0_/D; 1 of 33017 endpoints miss
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.89075 % (at most 0.8), 10.7 mV at clkbuf_leaf_1909_clk (4339.18, 1463.35)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5102 s
            note: density was not checked
    PASS  lvs          11 of 11 items passed
    FAIL  levels       0 of 1 items passed
            fail osc_degree: build/signoff/osc_degree/report.json says FAIL

``levels`` fails because the partition's own run failed (mutants of its draw, one port buffer).
The VDD drop was listed in ``signoff/pending`` after this run had started, so the run counts it
as a failure.

Figures
-------

================================  ====================
Figure                            pointsman_osc-signoff-3
================================  ====================
Setup slack, worst mode (ns)      -0.120 (one endpoint)
Hold slack, worst mode (ns)       +0.052
Power at the workload (mW)        424.7 (partitions at 69.8 each)
IR drop                           0.89% VDD, 0.71% VSS
Lines / branches covered          98.8% / 95.9%
Mutants caught, all / control     86.7% / 85.0%
Cells: top placed / all levels    91,739 / 213,281
DRC, LVS, antenna                 clean
================================  ====================

Own checks on the same layout
-----------------------------

* Electromigration (``make check-em`` on this run and osc_degree-signoff-6): the partition
  passes; the top fails 74 segments. TopMetal2, TopVia2 and TopMetal1 beside the taps carry up
  to 1.45 times their limit (113.7 mA on a 14 um strap against 78.4 mA), because the IR run feeds
  each rail at five points, and Metal1 cell pins in the north-east corner up to 1.57 times.
* TopMetal2 spacing: 4,514 shapes, none closer than 5 um. Flat timing: 12 of 12 pass (+0.118 ns,
  +0.070 ns). Scan shift 8 of 8 through the four partitions. Reset four-state 6 of 6. Layout
  report 20 of 20.

Not run: density in drc (the command's own note).
