# Pointsman-OSC

Pointsman-OSC is the optical supervisory channel processor of a four-degree ROADM node
controller. For each degree it frames a 2.5 Gb/s STS-48 line carried as 16-bit words on the core
clock, runs HDLC on the section DCC, the line DCC and the payload data channels, and passes the
frames through a five-port store-and-forward switch that joins the four degrees and a 32-bit host
stream. A degree is one partition, `osc_degree`, hardened once and placed four times under the
top, `pointsman_osc`, which holds the switch with its four 256x64 SRAMs, the AXI4-Lite port, the
memory BIST controller and the TAP. The block is built in IHP SG13G2 at 160 MHz at the slow
corner.

![Routed top level](runs/pictures/pointsman_osc-final.png)

The routed partition is in `runs/pictures/osc_degree-final.png`.

## Targets and results

Figures name the run (records in `runs/`, rows in `runs/runs.csv`) and the commit whose files
made them. Nothing is signed off: no whole sign-off run has passed at either level.

| target (specification) | measured | run, commit |
|---|---|---|
| 160 MHz at the slow corner, partition, every mode | setup +0.384 ns, hold +0.012 ns with extracted parasitics, 5% OCV, `func`, `scan`, `mbist` | osc_degree-signoff-6, layout 6342dfd |
| 160 MHz at the slow corner, top, every mode | setup -0.120 ns at one endpoint inside the switch (listed), hold +0.052 ns with extracted parasitics; +0.117 ns and +0.098 ns in the flow | pointsman_osc-signoff-3, layout 33adb77 |
| flat timing across the hierarchy, every mode, slow and fast | setup +0.118 ns, hold +0.070 ns at worst; 12 of 12 pass | `make flat-timing` on pointsman_osc-route-3, 33adb77 |
| whole sign-off, partition | SIGNOFF FAIL: 27 checks pass (DRC, LVS, gatesim, coverage, timing, IR among them); `mutants` (66.7% of all) and one port buffer (`scan_in[0]`) fail | osc_degree-signoff-6 |
| whole sign-off, top | SIGNOFF FAIL: 27 checks pass (DRC, LVS, gatesim, coverage, mutants, electrical, clocks among them); `ir` fails on VDD, `levels` because the partition's run failed, and `slack` is open (listed) | pointsman_osc-signoff-3 |
| about 25,000 cells a partition, 27,000 at the top | 38,972 and 70,864 after synthesis, `PAYLOAD_CHANNELS` = 1 | osc_degree-signoff-6, pointsman_osc-route-3 |
| `PAYLOAD_CHANNELS` within 1 to 5, nearest 25,000 cells | 1 (37,892 cells; 5 gives 63,718) | runs/cells.rst, 755f253 |
| utilization 62% partition, 64% top | partition 62.0% at the floorplan, 68.8% routed; top built at 52% (51.8% at the floorplan, 59.3% routed) because the switch band overflowed at 64% | osc_degree-route-7, pointsman_osc-route-1 and -3 |
| die 2:1, plain channels of 40 um | 4,350.72 x 2,177.28 um, channels 39.84 um | `make check-layout-report`, pointsman_osc-route-3 |
| `line_words_per_cycle` at least 1.0 | 1.0000 | bench `test=workload`, 8431fef |
| testbench runs pass at RTL and on both netlists | 12 of 12 at RTL (65.4 s); gatesim 22 of 22 at the partition, on a netlist from before the transmit flush fix | `tb/run_bench.sh`, runs/tx-flush-1.rst, osc_degree-signoff-6 |
| coverage 90% of lines and branches | 98.6% of lines, 96.8% of branches | osc_degree-signoff-6 |
| mutants: 85% of all, 70% of control | partition draw 66.7% (listed miss) and 75.0%; top draw 86.7% and 85.0% (pass) | osc_degree-signoff-6, pointsman_osc-signoff-3 |
| IR drop 0.8% a level at peak | partition 0.11% (fed at the 301 TopVia2 landings, 69.8 mW); top 0.89% on VDD (listed) and 0.71% on VSS at 425 mW, fed at the five taps per rail | osc_degree-signoff-6, pointsman_osc-signoff-3 |
| electromigration at 1.25 times peak against 70% of half the LEF limit | partition: worst 0.749 of the limit (Metal1), passes; top: 74 segments over, worst 1.57 (Metal1 in the north-east corner) and 1.45 (TopMetal2 at the taps) | `make check-em` on osc_degree-signoff-6 and pointsman_osc-signoff-3 |
| TopMetal2: 5 um beside lines over 5 um wide for over 50 um | top: 4,514 shapes, none closer; partition has no TopMetal2 | `make check-tm2`, pointsman_osc-route-3 |
| DRC and LVS clean | both levels clean (density not checked by the command) | osc_degree-signoff-6, pointsman_osc-signoff-3 |
| equivalence of the last netlist with the RTL | both levels: RTL to synthesis and synthesis to the routed netlist proved equal | `make equiv`, in CI |
| scan: eight chains, every flip-flop but the TAP's and the divider's | partition 932/932/932/931/931/931/931/931; top 5,717 to 5,722 a chain through the four partitions; shift simulation 8 of 8 at both levels | `make scan-shift`, pointsman_osc-route-3 |
| no control output unknown after reset | 6 of 6 steps pass on the RTL and on the final netlists | `make reset-x`, `make reset-x-netlist`, pointsman_osc-route-3 |

## Status

The RTL is frozen at commit f8236f2. A later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`.

Closed: the specification with its interface and review table, the reference model, the RTL of
both levels at full size with all 16 SRAMs, the testbench (twelve runs pass at RTL; the netlists were last simulated
with the first eleven, before the SRAM models and the release checks), constraints by mode, and the flow of both levels through scan, clock trees, routing,
repair, fill and GDS, with the partition's abstract and per-corner timing views and the hand-off
views (`make handoff`, run at both levels in a clean clone of commit 04da5ff). Both levels route
without a router violation, meet setup and hold in the layout tool and in flat timing across the
hierarchy, and pass DRC and LVS at the partition. The project's own checks run from `make
signoff`, and CI runs both levels through detailed routing with coverage, mutants and equivalence.

Open, each listed in `signoff/pending` where a sign-off check reads it:
- The top: one setup endpoint inside the switch at -0.120 ns at the slow corner, and the VDD drop
  of 0.89% in the north-east corner of the east column (run pointsman_osc-signoff-3). The top's `levels` check fails while the partition's run
  fails.

Open, found by the project's own checks and not read by the sign-off command:
- The top's utilization: built at 52%, it misses the specification's 64% in the floorplan check
  (51.8% at the floorplan, 55.6% placed) and the layout report check (59.25% routed). Both misses
  are listed in `signoff/pending` under the checks' own keys.
- Electromigration at the top fails 74 segments: the TopMetal2 strap segments, TopVia2 cuts and
  TopMetal1 segments next to the five taps per rail carry up to 1.45 times their limit, because
  the IR run feeds each rail at five points; and Metal1 cell pins in the north-east corner carry
  up to 1.57 times theirs where the host pins' logic is gathered.
- The partition's `scan_in[0]` met a flip-flop with no port buffer in run osc_degree-signoff-6;
  the flow now keeps that buffer (commit ad4bd82), but no layout has been built with it.

Known weaknesses, not listed by a check:
- `tests/payload_channels.sh` fails at `PAYLOAD_CHANNELS` 2 and 5. Its `test=rate` counts every
  flag beyond one between frames as a word without data, and the transmit engine closes a frame
  of an even number of octets with a pair of flags, which the specification counts as the
  closing flag's data word. With 64-byte all-ones frames it reads 0.9879 with one channel owning
  the calendar and 0.9881 with equal shares at 2, and 0.9879 and 0.9882 at 5.
- The netlists, layouts and equivalence proofs of both levels predate the transmit flush fix
  (runs/tx-flush-1.rst), which adds about 170 cells to each of the seven transmit engines of a
  partition.
- The flow reads the top's setup about 0.24 ns better than the sign-off command, which takes 1.12
  times the extracted capacitance at the slow corner; the routed repair's 0.40 ns margin was not
  reached on every path.
- The top's clock report gives 1.66 ns of setup skew for `clk` at the slow corner, because the
  partitions' clock pins and the divider's flip-flop are fed early on purpose.
- A single flat IR run of both levels with the five taps per rail as the only sources is not
  built; the drops of the two levels' runs are added instead.
- The electromigration check reads a cut layer's `DCCURRENTDENSITY` per cut. Read per um2 of
  cut, as LEF allows, the vias' limits would be about 28 times lower.
- A stage reruns when the content of its inputs changes (its stamp under `stamps/` in the level's
  build folder), or when its output is no longer what it wrote. The kit's files and the flow's
  recipes are not among those inputs, so a change to them needs `make clean`. The timing views,
  hand-off constraints and reports are not checked against what they wrote, and `make -n` lists
  every stage, because it cannot tell which stamps will change.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design and testbench checks of both levels, coverage and mutants, both levels through detailed routing and GDS, early sign-off of both, placed and routed slack against `signoff/pending`, power sources, equivalence of both levels, and the own checks on their bad inputs |
| `make` | builds both levels from the committed files to GDS, with the partition's views and the pictures |
| `make signoff` | both levels to GDS, the sign-off command on each in turn, and the project's own checks with their bad inputs (`scripts/signoff.sh`) |
| `make LEVEL=osc_degree final gds views` | the partition through routing, GDS, abstract and timing views (`place`, `cts`, `groute`, `route`, `repair` stop earlier) |
| `make LEVEL=pointsman_osc final gds` | the same for the top, which reads the partition's abstract and timing views |
| `make LEVEL=... handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode of a level, in `build/handoff/` |
| `make check-floorplan`, `make check-layout` | hold a placed level to its floorplan and scan targets, and to legal placement and connected supplies |
| `make check-slack`, `make check-routed` | placed and routed slack and router violations against `signoff/pending` |
| `make flat-timing` | the top with every partition copy, each mode at the slow and fast corners |
| `make check-em`, `make check-tm2`, `make check-layout-report` | electromigration, TopMetal2 spacing, and utilization, channels, insertion delay and skew |
| `make power-sources`, `make check-power-sources` | the top grid's taps and its landings on the partition, written into and checked against the sign-off configurations |
| `make equiv`, `make scan-shift`, `make reset-x` | equivalence with the RTL, the scan shift simulation and the four-state reset simulation |
| `tb/run_bench.sh` | builds the testbench and runs every run |
| `tests/channels5.sh` | the receive-ring test of a copy built with five payload channels |
| `tb/unit/run_rate.sh` | transmit data words per payload slot of copies built with 1, 2 and 5 payload channels |
| `tests/payload_channels.sh [VALUES]` | the payload-channel rate runs of copies built with other `PAYLOAD_CHANNELS` values (2 and 5 by default) |

The design is described in `doc/`: the specification, the interface (every port and register),
integration notes, the constraints, the design review and the test plan. Runs and their records
are in `runs/`.

The project needs the sign-off command `signoff`, installed on the build machine, which judges
both levels against the specification's limits in `signoff/*.limits.toml`. The tools that
synthesize, place and route, simulate and check equivalence are named only in `tools/`, whose
README gives their versions and the step each one runs.
