Release 1.0: clean-checkout sign-off of both levels
===================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit a199512 with an
empty build folder. It synthesized and laid out both levels from the committed files, ran
``signoff run signoff/NAME.toml --release`` on the partition (run osc_degree-signoff-9) and then
on the top (run pointsman_osc-signoff-5), and then ran the project's own checks and their bad
inputs. The whole run took 86 minutes. The rebuilt layouts are the same as those of runs
osc_degree-route-8 and pointsman_osc-route-9: both levels' synthesized netlists and final DEFs
have the same SHA-256 as the project's build folder (the GDS files differ only in their time
stamps).

Both release runs give SIGNOFF PASS, and the record check compared every figure with
``runs/signoff.csv`` within its 2%. Of the project's own checks, 24 pass and one fails: the
electromigration check, on one Metal1 segment of the partition (listed, see below).

::

    signoff: signoff-osc_degree passed
    SIGNOFF PASS osc_degree: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: signoff-pointsman_osc passed
    SIGNOFF PASS pointsman_osc: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: layout-report-pointsman_osc passed with 2 listed misses from signoff/pending:
    PASS pointsman_osc slow utilization: 74.86% (63% to 74%), check-layout-report-utilization-pointsman_osc (listed miss)
    signoff: flat-timing passed
    signoff: electromigration FAILED, last lines of build/signoff-logs/electromigration.log:
    FAIL electromigration: 1 failures
    signoff: 24 passed, 1 failed, 2 listed misses

From the top's release run::

    PASS  slack        72 of 72 items passed, 454 s
    PASS  clocks       30 of 30 items passed, 1196 s
    PASS  power        4 of 4 items passed, 1519 s
    PASS  bench        16 of 16 items passed, 1661 s
    PASS  lvs          11 of 11 items passed, 1795 s
    PASS  coverage     3 of 3 items passed, 1795 s
    PASS  ir           2 of 2 items passed, 1894 s
    PASS  gatesim      24 of 24 items passed, 1923 s
    PASS  drc          3 of 3 items passed, 2060 s
    PASS  mutants      2 of 2 items passed, 2621 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_words_per_cycle=1 synth_cells=71245 die_area_um2=8.8331e+06 core_area_um2=8.7295e+06
      cell_area_um2=1.7705e+06 wire_length_um=7.9704e+06 power_mw=422.68 period_ns=6.25 setup_slack_ns=0.12164
      hold_slack_ns=0.049894 timed_endpoints=1.3152e+05 exceptions=11 excepted_endpoints=788 max_delays_ns=6.25

=====================================  ======================  =======================
Figure                                 osc_degree-signoff-9    pointsman_osc-signoff-5
=====================================  ======================  =======================
Verdict                                PASS (30 checks)        PASS (31 checks)
Setup slack, slow (ns)                 +0.172                  +0.122
Hold slack, fast (ns)                  +0.019                  +0.050
Recovery and removal slack (ns)        +0.611, +1.487          +0.305, +0.733
IR drop, VDD / VSS                     0.109% / 0.098%         0.503% / 0.398%
Power at the workload (mW)             69.1                    422.7
Synthesized cells                      39,499                  71,245
Die (um2)                              1,466,680               8,833,109
Gatesim (runs from 4 start states)     24 of 24                24 of 24
Mutants, all / control                 90% / 75%               90% / 80%
Coverage, lines / branches             98.9% / 96.6%           98.9% / 95.9%
DRC (590 rules), LVS                   clean                   clean
=====================================  ======================  =======================

Misses
------

The electromigration check fails on one segment of the partition: a 0.16 um finger of the VSS
pin of ``_57318_`` (``sg13g2_a21o_1``) at 1.018 times the limit at 1.25 times peak. The cell
draws 0.08 uW, and the 45.3 uA that enters the IR run's network at that node matches the
neighbouring SRAM ``u_tx_ram.u_ram``'s 44.8 uA to 1%. This is listed in ``signoff/pending``
and was not changed, because the partition is signed off and the cause has not been confirmed.

The routed top's utilization, 74.86%, is over the layout report's band of 63% to 74% around the
specification's 64% (listed). The placed top's setup with ideal clocks, -0.741 ns, is mended by
the clock tree's repair (listed, CI's placed-slack check).

Not run in this clone: CI (``make ci``), which ran 17 of 17 steps in a clean clone of commit
7c37807 (documents only after a199512) in 75 minutes, at a low priority beside this run.

Later finding
-------------

The reading of the partition's electromigration miss above did not hold: the 108
Metal4-to-Metal5 vias over ``u_tx_ram.u_ram`` carry 51.4 uA in the same current file, so the
SRAM's current enters the grid at its own pins. The 45 uA in the finger is rail current that the
IR run's model passes through overlapping pin shapes, on a rail whose via stacks stood 73 um
apart. Run record osc_degree-route-9 gives the figures, and release 1.1 closes the miss with a
denser Metal4 grid.
