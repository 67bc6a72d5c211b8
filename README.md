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
made them. Release 1.2 is commit 4dde3ee. In a clean checkout of it, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels and ran the sign-off command with the release bars on
each (runs osc_degree-signoff-16 and pointsman_osc-signoff-11), and then the project's own checks
(run record release-1.2). The layouts are those of runs osc_degree-route-16 and
pointsman_osc-route-19 (commit a014378), on the outlines of release 1.1, and the rebuilt netlists
and DEFs are identical to them.

| target (specification) | measured | run, commit |
|---|---|---|
| whole sign-off, partition | SIGNOFF PASS with the release bars, 30 checks | osc_degree-signoff-16, 4dde3ee |
| whole sign-off, top | SIGNOFF PASS with the release bars, 31 checks | pointsman_osc-signoff-11, 4dde3ee |
| 160 MHz at the slow corner, partition, every mode | setup +0.291 ns, hold +0.067 ns, recovery +1.173 ns, removal +0.382 ns, with extracted parasitics, 5% OCV, `func`, `scan`, `mbist` | osc_degree-signoff-16, 4dde3ee |
| 160 MHz at the slow corner, top, every mode | setup +0.259 ns, hold +0.088 ns, recovery +0.242 ns, removal +0.286 ns | pointsman_osc-signoff-11, 4dde3ee |
| flat timing across the hierarchy, every mode, slow and fast | 46 of 46 items pass: setup +0.213 ns, hold +0.064 ns in `func` and `mbist` and +0.065 ns in `scan` at the fast corner | `make flat-timing` in the release run, 4dde3ee |
| about 25,000 cells a partition, 27,000 at the top | 40,264 and 71,323 after synthesis, `PAYLOAD_CHANNELS` = 1 | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| `PAYLOAD_CHANNELS` within 1 to 5, nearest 25,000 cells | 1 (37,892 cells; 5 gives 63,718) | run record cells, 755f253 |
| each degree one word a cycle each way, at any `PAYLOAD_CHANNELS`, frames of 4 to 128 bytes | **not met.** Receive loses frames of 4 to 13 bytes (4 to 16 and 33 to 37 with random data) with all degrees and the host at line rate. Transmit reads 1.0000 at 1 from 11 to 128 bytes except random 25, 41, 57 and 65 to 73 (0.8976 at worst), and 0.5802 to 0.9662 from 4 to 10 bytes (0.4498 at the top level with every degree running); the host loop keeps its rate only at 29 to 31, 61 to 64, 93 to 96 and 125 to 128 bytes; at 2 to 5, 0.9759 with random 75-byte frames from one channel, 0.9936 with a 48/16 calendar, and underruns with contiguous calendars drawn from two seeds. `tests/payload_channels.sh` passes at 2 and 5 (1.0000). Every miss is listed in `signoff/pending` | `tb/unit/run_rate.sh 1 2 3 4 5`, `tests/line_rate.sh`, run records tx-rate-2, line-rate-2 and line-rate-4, design review L1 to L9, ca7cae1 and 43afcc0; trials tx-rate-3 and line-rate-3 |
| utilization 62% partition, 64% top | partition 62.8% at the floorplan, 67.9% placed, 70.08% routed; top 64.4% at the floorplan, 69.7% placed, 73.35% routed (layout report's band 63% to 74%) | osc_degree-route-16, pointsman_osc-route-19 |
| die: partition at most 1,470,000 um2, top at most 8,850,000 um2, 2:1, channels of 40 um | partition 917.28 x 1,598.94 um (1,466,676 um2); top 4,202.88 x 2,101.68 um (8,833,109 um2), channels 39.84 um, the outlines of release 1.1 | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| `line_words_per_cycle` at least 1.0 | 1.0000 data words per payload slot, the worst payload channel of either line of every degree while frames wait, with no frame lost, `PAYLOAD_CHANNELS` = 1 (the workload's 64-byte all-ones frames; until commit 0b2835b the figure divided line words, idle flags included, by cycles, and judged nothing) | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| testbench runs pass at RTL and on both netlists | 12 of 12 at RTL; gatesim 24 of 24 at the partition and 24 of 24 at the top, from three random start states and all ones | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| coverage 90% of lines and branches | partition draw 98.96% of lines, 95.91% of branches; whole-design draw 98.93% of lines, 95.57% of branches | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| mutants: 85% of all, 70% of control | partition draw 90% (27 of 30) and 90% (18 of 20); top draw 93.3% (28 of 30) and 80% (16 of 20) | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| IR drop 0.8% a level at peak | partition 0.065% on VDD and 0.048% on VSS (fed at its 336 TopVia2 landings, 69.1 mW); top 0.51% and 0.40% at 426.9 mW, fed at the five taps per rail | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| electromigration at 1.25 times peak against 70% of half the LEF limit | both levels pass on every layer: top Metal1 0.696, TopMetal2 0.880, TopMetal1 0.807, TopVia2 0.707; partition Metal1 0.584 | `make check-em` in the release run |
| TopMetal2: 5 um beside lines over 5 um wide for over 50 um | top: 4,896 shapes, none closer; partition has no TopMetal2 | `make check-tm2` in the release run |
| DRC and LVS clean | partition clean; top clean | osc_degree-signoff-16, pointsman_osc-signoff-11 |
| equivalence of the last netlist with the RTL | both levels: the sign-off command's equivalence and rtl checks pass; `make equiv` proves RTL to synthesis (from reset) and synthesis to the routed netlist equal | osc_degree-signoff-16, pointsman_osc-signoff-11; `make equiv` in CI |
| scan: eight chains, every flip-flop but the TAP's and the divider's | shift simulation 8 of 8 chains at both levels, through the four partitions at the top | `make scan-shift` in the release run |
| no control output unknown after reset | 6 of 6 steps pass on the final netlists | `make reset-x-netlist` in the release run |
| memory BIST of all 16 SRAMs at 160 MHz through the TAP | the March test through the TAP passes on both routed netlists together (`test=tap_bist`) | `make bist-netlist` in the release run |
| global route hands detailed routing no overflow | **not met at the top.** Release 1.2: 39 tracks on 36 gcell edges at the top, 2 on 2 in the partition. With Metal2 pin room over the rows alone, on the release 1.2 netlists: 20 tracks on 17 edges at the top, none in the partition, as the router counts them; 0 router violations, routed setup +0.151 ns and +0.274 ns | release run; osc_degree-route-17, pointsman_osc-route-20, 8ba1ce1 |
| routed ECO mends tens of paths | the top's routed repair met 349 slew nets with 181 buffers and the ECO added 39 cells, where it inserted 4,772 buffers for 5,882 slew nets before (routed setup -0.769 ns against -2.087 ns) | runs pointsman_osc-route-11, -15 and -19 |

## Status

Both levels are signed off at release 1.2: SIGNOFF PASS with the release bars at the partition and
the top, and every own check of the release run passes, with the misses of `signoff/pending`
listed. The design does not meet one requirement of the statement of work, and global route does
not reach detailed routing without overflow, so the design is not signed off at these two targets:

- "At any value, each degree sustains one word per cycle each way." Frames of 4 to 128 bytes are
  accepted, and the misses are listed in `signoff/pending` with their figures:
  - Receive loses frames of 4 to 13 bytes (4 to 16 and 33 to 37 with random data) in the
    partitions' receive rings when all four degrees and the host run at line rate, and the frame
    that follows such a frame on the same channel, each loss counted in RX_DROPS
    (`line_rate-receive`). The switch starts one bank window a cycle, and such frames ask for up to
    1.94 (run record line-rate-3). Random frames of 65 to 67 bytes are dropped at the switch for
    lack of cells behind the transmit shortfall at those lengths.
  - Transmit reaches 0.5802 data words per payload slot with random 4-byte frames and 0.9662 at
    10 bytes in the transmit rate bench (`run_rate-short-frames`), and 0.4498 at 4 bytes with all
    four degrees and the host running (`line_rate-transmit`): the switch decides every 8 cycles and
    the partition's credit loop is about 25 cycles for a one-beat cell. A schedule that starts more
    than one window a cycle was estimated at 3,000 to 4,000 cells at the top, which its outline
    cannot hold at 64%.
  - Random frames of 25, 41, 57 and 65 to 73 bytes from one channel read down to 0.8976
    (`run_rate-random-frame-length`, and `line_rate-transmit` at the top level), limited by the
    switch's start pacing.
  - At `PAYLOAD_CHANNELS` 2 to 5 a channel that owns the calendar holds four cells
    (`run_rate-ring-depth`, 0.9759), a 48/16 calendar reads 0.9936 at 3 and 5 (`run_rate-split48`),
    and calendars with contiguous entries drawn at random underrun at 2 and 3 and read 0.8050 to
    0.9999 at 3 to 5 (`run_rate-block-calendars`).
  - With the host looping frames of the lines' length at its input rate (`make rate-host`), the
    host stream keeps its rate only at 29 to 31, 61 to 64, 93 to 96 and 125 to 128 bytes
    (`host_loop-lengths`). The host ingress holds `host_in_tready` low beyond the one frame start
    in 4 cycles (0.51 of the input rate at 4 to 16 bytes), and the host output port takes only its
    own two bank windows in 16 and reads one half cell in each, so frames whose half cells are not
    full (a 100-byte frame takes four windows, 32 cycles for 25 beats) leave the port at less than
    32 bits a cycle.
- Global route hands detailed routing 39 tracks over capacity at the top and 2 in the partition in
  the release run. Since then global route reserves Metal2 pin room over the rows alone, and a full
  rebuild of the release 1.2 netlists hands on 20 tracks at the top and none in the partition
  (`routed-overflow-pointsman_osc`; runs pointsman_osc-groute-18, osc_degree-route-17 and
  pointsman_osc-route-20). At the top the cells fill 78% of the rows that the fixed outline leaves
  them (1.73 mm2 of cells, 1.02 mm2 of them scan flip-flops, in 2.21 mm2 of rows), and the rest
  stands where the east column meets the partition row, in the band's top rows and at the queue
  manager's free-list logic. Detailed routing ends with no violation at both levels.

Three attempts were made on the rate requirement after release 1.1, each with its run record:
the transmit changes of release 1.2 (one closing flag that opens the next frame, five-cell rings at
`PAYLOAD_CHANNELS` = 1, and transmit SRAM reads by deadline, run record tx-rate-2, design review L1
to L9), a trial that holds an egress cell's first beat between the switch's decisions (run record
tx-rate-3), and a trial that admits a one-cell degree frame with one request to the queue manager
(run record line-rate-3). The first is in the design. The two trials mended some lengths and each
lost at others (receive frames at random 37 bytes, and transmit at all-ones 78 and 79 bytes), so
they are kept as patches in `runs/patches/` and are not in the release. Two earlier trials of the
switch's pacing, in the rate bench's model of the switch, are described in run record tx-rate-2.

For the overflow, the first cause was found and mended (the host pins' group had pulled the host
output buffer up the east column: 17,080 tracks to 131), every net is routed again after the
repair, and the layer adjustments follow the column's demand. A region for the queue manager's
tables, cells held back from the corner, and a trial that reserved no pin room on Metal2 in the
keep-out areas (29 to 22 tracks at the top and 3 to 1 in the partition on the same placements) did
not clear the rest. Reserving the pin room over the rows alone, with the areas rounded to the
router's gcells, cleared the partition and took the top to 12 tracks on the release placement
(run record pointsman_osc-groute-18).

Release 2.0 is the derivative that is to carry every frame length at line rate, on outlines
derived from its own synthesized area. On main it stands at its plan: the specification, the
interface and the model give its switch schedule (cells striped over the banks by cell number, a
free list for each bank, one request for a one-cell degree frame, two request and two pop lanes,
egress decisions every second cycle, transmit credits cell by cell with own and spare cells, and
one host frame start every 4 cycles), with the demand of every frame length from 4 to 128 bytes
against what the design provides in generated tables (`make schedule-table`, from
`scripts/schedule_demand.py`), and its design review (rows D1 to D11). The line rate runs judge
the transmit figure once a frame reaches the switch, start the lines before the host's prefill,
check the `change` layout's calendar changes, and loop host frames of every length
(`make rate-host`, `host_loop-lengths`). The first RTL of the schedule is not in the design yet: it
is kept as a patch with its figures in run record release-2.0-rtl-1. There the partition closes on
its derived outline, the transmit rate bench passes every run but the block calendars, and the
top's global route finishes at 64% only after the queue manager's look-ups were cut (674 tracks
still handed on, run record pointsman_osc-groute-19). Until the RTL lands, release 1.2 is the
signed-off design, and the limits hold its die goals.

Closed: the specification with its interface and review table, the reference model, the RTL of
both levels with all 16 SRAMs, the testbench (twelve runs pass at RTL and on both levels'
netlists) with the line rate runs, constraints by mode, the flow of both levels through scan,
clock trees, routing, repair, a routed timing ECO, fill and GDS, the hand-off views and the
integration notes of release 1.2.

Known weaknesses, not listed by a check:
- Margins are thin in places: the routed top's utilization is 73.35% against the layout report's
  74%, the partition's floorplan utilization 62.8% against 62% +- 1, and flat hold slack at the
  fast corner +0.064 ns.
- Mutant survivors of the release draws without a test: at the partition, two transmit engine
  mutants of the line DCC channel (`hdlc_tx.sv` lines 333 and 428) sit behind a flush that the DCC
  channels never see (proved), `in_close` of the receive buffer (argued equivalent, a proof was
  undecided) and the high half of the transmit mark time (reached only after 2^32 cycles); the
  ring-full mutant of the receive buffer is caught only by the receive hold bench, which the
  sign-off command does not run. At the top, the release draw's survivors `fill[3]` of a receive
  buffer, `~odd_end` of a payload engine's merge and the start condition of an egress are caught by
  the dcc, workload and flood runs since the release commit (shown on mutated copies of the RTL;
  no sign-off run has drawn with these tests yet), `switch_drop_q` is argued equivalent, and the
  loss-of-frame count's bit 16 and degree 2's section DCC ring-full are not reachable there.
- The bound of 15 beats on the partition's transmit write queue is checked only in the project's
  own RTL builds (`tb/tx_queue_check.sv`), because it reads the queue's count inside the design;
  the sign-off command's bench runs, on RTL and on netlists, go without it.
- The transmit rate bench (`tb/unit/tx_rate_tb.sv`) models the switch egress of release 1.2 (a
  decision every 8 cycles, a ring of credits for each channel and spare cells), and not the pool
  of 16 cells, the reserves and the decision every second cycle of the specification. Its figures
  measure the release 1.2 partition against that switch.
- The sign-off IR run's current file does not balance at many Metal1 nodes: in the partition's
  VSS file of run osc_degree-signoff-12, 48,894 of 225,389 Metal1 nodes that join two resistors
  and no cell terminal differ by more than 1 uA between the two. The electromigration check reads
  each segment as the file gives it, so a single Metal1 pin segment's figure follows the solver's
  division of a rail's current among overlapping shapes (run record osc_degree-route-9).
- The flat IR run of both levels with the five taps per rail as the only sources (review case S6)
  is not built: no tool here solves the partitions' grids and the top's grid as one network, so
  the two runs' drops are added (0.06% and 0.51% at peak).
- After power-on the degree and host outputs are undefined until `rst_n` has been low for six
  `clk` edges, because the core reset reaches the port registers through registers on `clk`.
  The interface document says so, and the testbench judges no output before then, so the first
  six cycles after power-on are not checked.
- A frame of at most 8 data bits on a payload channel that opens and closes within one 16-bit
  word can be dropped without a count, and a frame of up to 13 bits cut by loss of frame or of
  its last slot is not counted as bad (test plan, section Not covered).
- The top-level testbench builds in 10 to 38 minutes, most of it one 11 MB C++ file of the
  bench itself, and its twelve runs take about 84 s, over the 40 s that the sign-off command asks
  for its gate-level and mutation runs. CI builds it twice (the sign-off bench and the line rate
  runs). `tb/run_bench.sh` also runs `calendar_cut` (about 46 s), which the sign-off bench
  leaves out.
- The line rate runs see a frame reach the switch through a probe on each partition's receive
  cell port (`tb/switch_probe.sv`), which only `tests/line_rate.sh` compiles. A frame dropped at
  the switch's admission after that point is still taken as waiting, but it also fails the step
  through the drop counters.
- The wire estimates before routing are averages fitted to one routed layout of each level (15% to
  18% per net), and `make wire-fit` must fit them again when a layout changes much. The top's
  global route keeps fewer tracks in reserve on Metal2 to Metal4 (0.55, 0.2 and 0.1), which the
  router met without a violation, and the top reaches routing with setup of about -0.65 ns that
  the routed repair mends.
- The electromigration check reads a cut layer's `DCCURRENTDENSITY` per cut; read per um2 of cut
  the worst via would be 5.9 times over its limit (a Via4 stack at the top; 2.0 times, a Via1
  array, in the partition), and the specification says why the check reads it per cut.
- The unit benches in `tb/unit/` and `tb/osc_degree_rxhold_tb.sv` still start their resets low at
  time 0; no sign-off configuration runs them on a netlist.
- A stage reruns when the content of its inputs changes (its stamp under `stamps/` in the level's
  build folder), or when its output is no longer what it wrote. The kit's files and the flow's
  recipes are not among those inputs, so a change to them needs `make clean`.

## Release 1.2

Release 1.2 is commit 4dde3ee. Its release runs, `signoff run signoff/osc_degree.toml --release`
(run osc_degree-signoff-16) and `signoff run signoff/pointsman_osc.toml --release` (run pointsman_osc-signoff-11), give SIGNOFF PASS
from a clean checkout through `make signoff SIGNOFF_FLAGS=--release`, and all 25 of the project's
own checks pass, the routed check and its bad input with the listed overflow misses (run record
release-1.2). The same runs on commit
d17c8d8, before the stronger tests and the fixes to the flat timing and overflow counts, gave
SIGNOFF PASS as well (runs osc_degree-signoff-15 and pointsman_osc-signoff-10). CI (`make ci`)
in a clean clone of the release commit: 19 of 19 steps passed with 5 listed misses, in 52 minutes beside the release run (`make ci` through `.ci/run`, five lanes).

Release 1.2 changes the transmit path of the partition for the line rate (see Status), keeps the
outlines of release 1.1, and rebuilds both layouts. The hand-off views of both levels build with
`make LEVEL=osc_degree handoff` and `make LEVEL=pointsman_osc handoff` (GDS, LEF, Liberty and SPEF
at each corner, routed netlist, and the SDC of each mode, checked by `scripts/check_handoff.py`),
and they were built and checked in the release run. The integration notes are
`doc/integration.rst`. The reports of the statement of work are in `runs/`:
`electromigration.rst`, `ir-drop.rst`, `scan-shift.rst`, `memory-bist.rst` and
`clock-arrival.rst`, made by `make reports` from the release run's build folder. The line rate
tables are those of run record line-rate-2 (`make rate-sweep`).

After the release commit only the testbenches and documents changed: the workload's figure
counts surplus flags between waiting frames, the dcc run receives a two-cell line DCC frame on
degree 3, the flood run times a payload frame through an egress beside two busy DCC channels, and
the transmit rate bench fails on its figure. The line rate runs then began to count a frame as
waiting once it reaches the switch, to start their lines before the host's prefill, to check the
calendar changes of the `change` layout, and to loop host frames of every length, and every RTL
run of the transmit path checks the write queue's bound of 15 beats. The twelve runs pass at RTL (75.9 s) with them, and
each was seen to fail on a mutated copy of the RTL; no sign-off run has used them yet.

## Release 1.1

Release 1.1 is commit b8c89ac. Its release runs, `signoff run signoff/osc_degree.toml --release`
(run osc_degree-signoff-12) and `signoff run signoff/pointsman_osc.toml --release` (run
pointsman_osc-signoff-7), both give SIGNOFF PASS from a clean checkout, through `make signoff
SIGNOFF_FLAGS=--release`, and all 25 of the project's own checks pass (run record release-1.1), with
nothing listed open. Its figures are in that record. Release 1.1 did not meet the rate requirement
for short and some two-cell frames, which its workload figure did not measure (see Status).

Release 1.0 (commit a199512, runs osc_degree-signoff-9 and pointsman_osc-signoff-5, run record
release-1.0) passed the same sign-off with three items listed open: one Metal1 pin finger of the
partition over its electromigration limit, the routed top's utilization over the layout report's
band, and the placed top's setup with ideal clocks. Release 1.1 changes the partition's supply
grid, the clock tree step's choice of node for an SRAM's clock cell, and the top's routed slew
limit; the RTL is the same.

Release 1.1 stays buildable from its commit: in a clean checkout of b8c89ac, `make` rebuilt both levels to GDS
on this machine with the cell counts and areas of release 1.1 (46,815 and 92,701 cells without
fill, 837,386 and 1,737,399 um2); its sign-off was not run again.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls, in five lanes side by side: lock, design and testbench checks of both levels, coverage and mutants, the line rate's short subset, both levels through detailed routing and GDS, early sign-off of both, placed and routed slack against `signoff/pending`, power sources, equivalence of both levels, and the own checks on their bad inputs |
| `make` | builds both levels from the committed files to GDS, with the partition's views and the pictures |
| `make signoff` | both levels to GDS, the sign-off command on each in turn, and the project's own checks with their bad inputs (`scripts/signoff.sh`); `SIGNOFF_FLAGS=--release` gives the release runs, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make LEVEL=osc_degree final gds views` | the partition through routing, the routed ECO, GDS, abstract and timing views (`place`, `cts`, `groute`, `route`, `repair`, `eco` stop earlier) |
| `make LEVEL=pointsman_osc final gds` | the same for the top, which reads the partition's abstract and timing views |
| `make LEVEL=... handoff` | GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode of a level, in `build/handoff/`, checked by `scripts/check_handoff.py` |
| `make reports` | the tables of the electromigration, IR-drop, scan, memory BIST and clock-arrival reports in `runs/` |
| `make check-floorplan`, `make check-layout` | hold a placed level to its floorplan and scan targets, and to legal placement and connected supplies |
| `make check-slack`, `make check-routed` | placed and routed slack and router violations against `signoff/pending` |
| `make flat-timing` | the top with every partition copy, each mode at the slow and fast corners, with the clock arrival at every register |
| `make LEVEL=... wire-fit` | fits the wire estimates of a routed level to its extraction and prints them as `flow/LEVEL.tcl` takes them |
| `make check-em`, `make check-tm2`, `make check-layout-report` | electromigration, TopMetal2 spacing, and utilization, channels, insertion delay and skew |
| `make power-sources`, `make check-power-sources` | the top grid's taps and its landings on the partition, written into and checked against the sign-off configurations |
| `make equiv`, `make scan-shift`, `make reset-x`, `make bist-netlist` | equivalence with the RTL, the scan shift simulation, the four-state reset simulation, and the March test through the TAP on both routed netlists |
| `tb/run_bench.sh` | builds the testbench and runs every run |
| `tests/channels5.sh` | the receive-ring test of a copy built with five payload channels |
| `tb/unit/run_rate.sh` | transmit data words per payload slot of copies built with 1 to 5 payload channels |
| `make rate-short`, `make rate-sweep`, `make rate-host`, `make rate-bad` | data words per payload slot of both directions by frame length with all four degrees and the host running (`tests/line_rate.sh`): a short subset at the built `PAYLOAD_CHANNELS` (in CI), every length from 4 to 128 bytes at 1 to 5 (a few hours, table in `build/rate/sweep.txt`), every length with the host looping frames of that length, and the runs that must fail |
| `tests/payload_channels.sh [VALUES]` | the payload-channel rate runs of the top-level bench on copies built with other `PAYLOAD_CHANNELS` values (2 and 5 by default) |

The design is described in `doc/`: the specification, the interface (every port and register),
integration notes, the constraints, the design review and the test plan. Runs and their records
are in `runs/`.

The project needs the sign-off command `signoff`, installed on the build machine, which judges
both levels against the specification's limits in `signoff/*.limits.toml`. The tools that
synthesize, place and route, simulate and check equivalence are named only in `tools/`, whose
README gives their versions and the step each one runs.
