Release 1.2: clean-checkout sign-off of both levels
===================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 4dde3ee with an
empty build folder. It synthesized and laid out both levels from the committed files, ran
``signoff run signoff/osc_degree.toml --release`` on the partition (run osc_degree-signoff-16) and
then on the top (run pointsman_osc-signoff-11), and then ran the project's own checks and their
bad inputs. The whole run took 139 minutes, beside CI in another clone. The rebuilt layouts are
those of runs osc_degree-route-16 and pointsman_osc-route-19: both levels' synthesized and routed
netlists and final DEFs have the same SHA-256 as the project's build folder, and the GDS files
differ only in the dates of their library and cell records.

Both release runs give SIGNOFF PASS, and the record check compared every figure with
``runs/signoff.csv``. All 25 of the project's own checks pass. Two of them, the routed check and
its bad input, pass with misses that ``signoff/pending`` lists: the global-route overflow of both
levels.

::

    signoff: signoff-osc_degree passed
    SIGNOFF PASS osc_degree: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: signoff-pointsman_osc passed
    SIGNOFF PASS pointsman_osc: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: routed passed with 2 listed misses from signoff/pending:
    PASS routed-overflow-osc_degree: 2 tracks over capacity on 2 gcell edges after global route (listed miss)
    PASS routed-overflow-pointsman_osc: 39 tracks over capacity on 36 gcell edges after global route (listed miss)
    signoff: flat-timing passed
    signoff: 25 passed, 0 failed, 3 listed misses

From the top's release run::

    PASS  slack        72 of 72 items passed, 464 s
    PASS  bench        16 of 16 items passed, 1686 s
    PASS  lvs          11 of 11 items passed, 2174 s
    PASS  coverage     3 of 3 items passed, 2218 s
    PASS  rtl          6 of 6 items passed, 2219 s
    PASS  drc          3 of 3 items passed, 2221 s
    PASS  gatesim      24 of 24 items passed, 2243 s
    PASS  power        4 of 4 items passed, 2532 s
    PASS  ir           2 of 2 items passed, 2720 s
    PASS  mutants      2 of 2 items passed, 4444 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_words_per_cycle=1 synth_cells=71323 die_area_um2=8.8331e+06 core_area_um2=8.7295e+06
      cell_area_um2=1.727e+06 wire_length_um=6.8151e+06 power_mw=426.86 period_ns=6.25 setup_slack_ns=0.2417
      hold_slack_ns=0.088245 timed_endpoints=1.3152e+05 exceptions=11 excepted_endpoints=788 max_delays_ns=6.25

The project's own checks, from their logs in the release run::

    PASS osc_degree slow utilization: 70.08% (61% to 72%)
    PASS pointsman_osc slow utilization: 73.35% (63% to 74%)
    PASS flat timing: 46 passed, 0 failed
    PASS electromigration: 0 failures
    PASS pointsman_osc: 4896 TopMetal2 shapes, 0 places closer than 5.0 um to a line wider than 5.0 um over more than 50 um
    scan_shift: all 8 passed          (each level)
    reset_x: all 6 passed
    BENCH PASS                        (memory BIST through the TAP on both routed netlists)

=====================================  ======================  =======================
Figure                                 osc_degree-signoff-16   pointsman_osc-signoff-11
=====================================  ======================  =======================
Verdict                                PASS (30 checks)        PASS (31 checks)
Setup slack, slow (ns)                 +0.291                  +0.259
Hold slack (ns)                        +0.067                  +0.088
Recovery and removal slack (ns)        +1.173, +0.382          +0.242, +0.286
IR drop, VDD / VSS                     0.065% / 0.048%         0.51% / 0.40%
Power at the workload (mW)             69.1                    426.9
Synthesized cells                      40,264                  71,323
Cells after routing, without fill      49,343                  91,861
Routed utilization (layout report)     70.08%                  73.35%
Die (um2)                              1,466,676               8,833,109
Gatesim (runs from 4 start states)     24 of 24                24 of 24
Mutants, all / control                 90% / 90%               93.3% / 80%
Coverage, lines / branches             98.96% / 95.91%         98.93% / 95.57%
Electromigration, worst Metal1         0.584                   0.696
Global-route overflow (tracks)         2                       39
DRC, LVS                               clean                   clean
=====================================  ======================  =======================

Flat timing of both levels (``make flat-timing``) passes 46 of 46 items, worst setup +0.213 ns
and worst hold +0.064 ns (``func`` and ``mbist`` at the fast corner; +0.065 ns in ``scan``).

The same command on commit d17c8d8, the last commit before the stronger tests and the fixes to
the flat timing and overflow counts, gave SIGNOFF PASS at both levels as well (runs
osc_degree-signoff-15 and pointsman_osc-signoff-10, 30 and 31 checks, the same figures but for
the mutant draws), and 25 of
25 own checks passed, flat timing with its scan-mode hold miss of 0.005 ns listed. A first start
of this run stopped when the machine's disk filled during the top's extraction, and was run again
from an empty folder.

Compared with release 1.1
-------------------------

- RTL: the partition's transmit path changed for the line rate (run record tx-rate-2, design
  review L1 to L9): one closing flag opens the next frame on payload channels, the rings hold five
  cells at ``PAYLOAD_CHANNELS`` = 1, and the transmit SRAM is read by deadline from the calendar.
  The partition grew from 39,499 to 40,264 synthesized cells.
- Layout: the outlines of release 1.1 are kept, so the hand-off's outline and pin positions are
  unchanged. The host pins' group stops at registers, wire estimates are fitted to each level's
  extraction, global route repairs slews to the routed limit and routes every net again, and the
  global-route overflow at the top fell from 17,080 to 39 tracks.
- Flat timing reads the top's constraints after every copy's parasitics, so the port budgets'
  reference register is chosen on the extracted wires (scan-mode hold at the fast corner
  -0.005 ns to +0.065 ns).
- The overflow count now takes each marker's congestion, as the router reports it (2 and 39
  tracks, where the earlier count read 1 and 26).
- Tests: the hdlc run sends frames behind aborts, a line DCC frame with bits after its FCS and
  checks the BIP counts under receive gaps; the BIST fault report faults every SRAM at once; the
  receive hold bench fills a DCC ring behind a held payload cell; the transmit rate bench closes an
  underrun's frame as the far end does.

Against release 1.1, setup is wider at both levels (+0.291 ns and +0.259 ns against +0.141 ns and
+0.111 ns), hold too (+0.067 ns and +0.088 ns against +0.059 ns and +0.052 ns), and the top's
worst Metal1 segment reads 0.696 of its electromigration limit (0.890). Thinner are the
partition's routed utilization, 70.08% against 68.25% within its band of 61% to 72%, and its worst
Metal1 segment, 0.584 against 0.572.

The mutant draws of the stronger tests catch more: the partition's control draw 90% (18 of 20,
75% on commit d17c8d8) and the top's whole draw 93.3% (28 of 30, 90% before). The survivors left
are listed in the README's known weaknesses.

CI (``make ci`` through ``.ci/run``) ran in another clean clone of commit 4dde3ee beside this run:
19 of 19 steps passed with 5 listed misses, in 3,119 s. Its line rate subset read::

    line_rate-receive: 10 points fail, worst 0.0000 at 4 B (ones, single, PAYLOAD_CHANNELS 1) (listed miss)
    line_rate-transmit: 5 points fail, worst 0.9283 at 65 B (random, single, PAYLOAD_CHANNELS 1) (listed miss)

Not run in this clone: the line-rate sweep (run record line-rate-2 holds it, on commit 43afcc0,
whose RTL is that of the release).
