# Pointsman-OSC

Pointsman-OSC is the optical supervisory channel processor of a four-degree ROADM node
controller. For each degree it frames a 2.5 Gb/s STS-48 line carried as 16-bit words on the core
clock, runs HDLC on the section DCC, the line DCC and the payload data channels, and passes the
frames through a five-port store-and-forward switch that joins the four degrees and a 32-bit host
stream. A degree is one partition, `osc_degree`, hardened once and placed four times under the
top, `pointsman_osc`, which holds the switch with its four 256x64 SRAMs, the AXI4-Lite port, the
memory BIST controller and the TAP. The block is built in IHP SG13G2 at 160 MHz at the slow
corner.

![Placed top level](runs/pictures/pointsman_osc-place.png)

The routed partition is in `runs/pictures/osc_degree-final.png`.

## Targets and results

Figures name the run (records in `runs/`, rows in `runs/runs.csv`) and the commit whose files
made them. Nothing is signed off yet: no whole sign-off run has passed at either level.

| target (specification) | measured | run, commit |
|---|---|---|
| 160 MHz at the slow corner, partition | setup +0.339 ns, hold +0.078 ns with extracted parasitics, 5% OCV, `func`, `scan`, `mbist` | osc_degree-signoff-4 (whole sign-off, 25 checks passed), 6a25260 |
| whole sign-off, partition | SIGNOFF FAIL: coverage, mutants and gatesim fail, bench open; every layout, timing and deck check passes | osc_degree-signoff-4, `runs/signoff.csv` |
| placed setup slack within 5% of the period (-0.31 ns) | partition +0.273 ns, top +0.178 ns | CI flow run at c15443d (pointsman_osc-place-15) |
| about 25,000 cells a partition, 27,000 at the top | 37,880 and 70,810 after synthesis, `PAYLOAD_CHANNELS` = 1 | runs/cells.rst, 755f253 and 6a25260 |
| `PAYLOAD_CHANNELS` within 1 to 5, nearest 25,000 cells | 1 (37,892 cells; 5 gives 63,718) | 755f253 |
| utilization 62% partition, 64% top | 61.8% and 63.7% at the floorplan; 67.8% routed, 89.4% placed | osc_degree-route-5, pointsman_osc-place-15 |
| die 2:1, plain channels at most 40 um | 4,166.40 x 2,086.56 um, channels 39.84 um | `make check-floorplan`, 58 passed |
| `line_words_per_cycle` at least 1.0 | 1.0000 | bench `test=workload`, 6a25260 |
| testbench runs pass at RTL | 8 of 9 (`test=switch` fails, listed) | `signoff run --only lock,design,bench`, 6a25260 |
| IR drop 0.8% per level at peak | partition 0.12% (1.5 mV at 67.0 mW), passes; top not run | osc_degree-signoff-3 and -4 |
| DRC and LVS clean | partition clean; top not routed (global route overflow 15,937 tracks) | osc_degree-signoff-4, pointsman_osc-groute-1 |
| equivalence of the last netlist | partition synthesized and routed netlists proved equal | `make equiv`, 6cb8e32 |
| scan: eight chains per partition | 908, 908, 908, 908, 908, 908, 907, 907; shift simulation passes | `make scan-shift`, 6a25260 |
| no control output unknown after reset | 6 of 6 steps pass on the RTL; the netlist run waits for the top's final netlist | `make reset-x`, 9a4219f |
| electromigration, TopMetal2 spacing at the top, coverage, mutants | not run yet | |

## Status

Closed: the specification with its interface and review table, the reference model, the RTL of
both levels at full size with all 16 SRAMs, the testbench with the workload figure, constraints
by mode, the flow of both levels through placement, and the partition through routing, GDS,
abstract and timing views, with a partial sign-off that passes everything but the structure
items now listed in its configuration.

Open, each listed in `signoff/pending` where a check reads it:
- `test=switch` loses 11 of 112 back-to-back 128-byte frames on one channel at line rate,
  because the two-cell transmit ring idles the line for about 20 cycles between two-cell frames.
- The top is not routed. Its first clock tree meets setup and nearly hold, but global route
  overflows by 15,937 tracks in the switch band above the SRAM row (run pointsman_osc-groute-1,
  commit 87deeee), because the band was sized from the synthesized area and is about 90% full
  once placed.
- Both levels are about 1.5 and 2.6 times their planned cell counts, so the die is 4.2 x 2.1 mm
  against the plan's first estimate of 3.4 x 1.7 mm.
- Mutants and coverage wait for the testbench to pass in full, and the mutant baseline also
  fails: the RTL as Yosys reads it loses the workload's payload frames, which the simulator
  passes on the RTL and both netlists (run osc_degree-signoff-4).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design and testbench checks of both levels, the partition through routing and the top through placement, early sign-off of both, and the floorplan, layout and slack checks with their bad inputs |
| `make LEVEL=osc_degree place` | synthesis and layout of the partition through detailed placement |
| `make LEVEL=pointsman_osc place` | the same for the top, which reads the partition's abstract and timing views |
| `make check-floorplan`, `make check-layout` | hold a placed level to its floorplan and scan targets, and to legal placement and connected supplies |
| `make LEVEL=osc_degree final gds views` | the partition's clock tree, routing, GDS, abstract and timing views |
| `make equiv`, `make scan-shift`, `make reset-x` | equivalence with the RTL, the scan shift simulation and the four-state reset simulation |
| `tb/run_bench.sh` | builds the testbench and runs every run |
| `tests/channels5.sh` | the receive-ring test of a copy built with five payload channels |

The design is described in `doc/`: the specification, the interface (every port and register),
integration notes, the constraints, the design review and the test plan. Runs and their records
are in `runs/`.

The project needs the sign-off command `signoff`, installed on the build machine, which judges
both levels against the specification's limits in `signoff/*.limits.toml`. The tools that
synthesize, place and route, simulate and check equivalence are named only in `tools/`, whose
README gives their versions and the step each one runs.
