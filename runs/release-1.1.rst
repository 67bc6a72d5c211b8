Release 1.1: clean-checkout sign-off of both levels
===================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit b8c89ac with an
empty build folder. It synthesized and laid out both levels from the committed files, ran
``signoff run signoff/NAME.toml --release`` on the partition (run osc_degree-signoff-12) and then
on the top (run pointsman_osc-signoff-7), and then ran the project's own checks and their bad
inputs. The whole run took 87 minutes. The rebuilt layouts are those of runs osc_degree-route-10
and pointsman_osc-route-11: both levels' routed netlists and final DEFs have the same SHA-256 as
the project's build folder.

Both release runs give SIGNOFF PASS, and the record check compared every figure with
``runs/signoff.csv`` (renewed by runs osc_degree-signoff-11 and pointsman_osc-signoff-6). All 25
of the project's own checks pass, with no listed miss; ``signoff/pending`` is empty.

::

    signoff: signoff-osc_degree passed
    SIGNOFF PASS osc_degree: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: signoff-pointsman_osc passed
    SIGNOFF PASS pointsman_osc: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: layout-report-pointsman_osc passed
    signoff: flat-timing passed
    signoff: electromigration passed
    signoff: 25 passed, 0 failed, 0 listed misses

From the top's release run::

    PASS  slack        72 of 72 items passed, 561 s
    PASS  bench        16 of 16 items passed, 1687 s
    PASS  coverage     3 of 3 items passed, 1735 s
    PASS  power        4 of 4 items passed, 1793 s
    PASS  gatesim      24 of 24 items passed, 1807 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  clocks       30 of 30 items passed, 1866 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  lvs          11 of 11 items passed, 2004 s
    PASS  mutants      2 of 2 items passed, 2546 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_words_per_cycle=1 synth_cells=71245 die_area_um2=8.8331e+06 core_area_um2=8.7295e+06
      cell_area_um2=1.7374e+06 wire_length_um=8.015e+06 power_mw=422.55 period_ns=6.25 setup_slack_ns=0.11101
      hold_slack_ns=0.051531 timed_endpoints=1.3152e+05 exceptions=11 excepted_endpoints=788 max_delays_ns=6.25

The project's own checks, from their logs in the release run:

::

    PASS osc_degree slow utilization: 68.25% (61% to 72%)
    PASS pointsman_osc slow utilization: 73.71% (63% to 74%)
    PASS flat timing: 46 passed, 0 failed
    PASS electromigration: 0 failures
    PASS pointsman_osc: 4896 TopMetal2 shapes, 0 places closer than 5.0 um to a line wider than 5.0 um over more than 50 um
    scan_shift: all 8 passed          (each level)
    reset_x: all 6 passed
    BENCH PASS                        (memory BIST through the TAP on both routed netlists)

=====================================  ======================  =======================
Figure                                 osc_degree-signoff-12   pointsman_osc-signoff-7
=====================================  ======================  =======================
Verdict                                PASS (30 checks)        PASS (31 checks)
Setup slack, slow (ns)                 +0.141                  +0.111
Hold slack, fast (ns)                  +0.059                  +0.052
Recovery and removal slack (ns)        +1.047, +0.398          +0.322, +0.282
IR drop, VDD / VSS                     0.06% / 0.05%           0.51% / 0.40%
Power at the workload (mW)             69.1                    422.6
Synthesized cells                      39,499                  71,245
Cells after routing, without fill      46,815                  92,701
Routed utilization (layout report)     68.25%                  73.71%
Die (um2)                              1,466,680               8,833,109
Gatesim (runs from 4 start states)     24 of 24                24 of 24
Mutants, all / control                 90% / 75%               90% / 80%
Coverage, lines / branches             98.9% / 96.6%           98.9% / 95.9%
Electromigration, worst Metal1         0.572                   0.890
DRC, LVS                               clean                   clean
=====================================  ======================  =======================

Flat timing of both levels (``make flat-timing``) passes 46 of 46 items, worst setup +0.055 ns
and worst hold +0.015 ns (``func`` and ``mbist`` at the fast corner).

Compared with release 1.0
-------------------------

The RTL, the constraints and the floorplans are those of release 1.0. Three flow changes close
the items that release 1.0 listed open:

- The partition's Metal4 supply pairs stand every 36.48 um in place of 72.96 um (run
  osc_degree-route-9). The partition's worst Metal1 segment falls from 1.018 to 0.572 of its
  electromigration limit and its IR drop from 0.11% to 0.06%.
- An SRAM's clock cell hangs only on a tree node that can drive one more pin (run
  osc_degree-route-10). The denser grid's first whole sign-off (run osc_degree-signoff-10) failed
  the fanout check on one clock buffer that drove 9 pins.
- The top's routed repair holds slews to 0.50 ns in place of 0.35 ns (run pointsman_osc-route-10).
  The routed top's utilization falls from 74.86% to 73.71% with the new partition, inside the
  layout report's band of 63% to 74%. The placed top now meets setup with ideal clocks
  (+0.132 ns), since the partition's new views changed its placement.

Margins that are thinner than in release 1.0: top setup +0.111 ns (was +0.122 ns), flat setup
+0.055 ns (+0.073 ns) and flat hold +0.015 ns (+0.029 ns), the top's Metal1 at 0.890 of its
electromigration limit (0.812), and the routed top's utilization 0.29 points inside its band.

Not run in this clone: CI (``make ci``).
