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
made them. Release 1.3 repairs the faults of release 1.2 and restores the peak-power window (run
record release-1.3). Its fourth pass counts a frame in TX_FRAMES only when its closing flag has
left in a slot (commit 6705dfd) and builds the top's reset nets as buffer trees by location
(commit 97993d8). Both levels were laid out from that RTL and flow in runs osc_degree-route-22
and pointsman_osc-route-26 (commit 6705dfd). A clean clone of commit 92d5600, whose layout inputs
differ from those only in comments, rebuilt both levels to the same slack, cells, area and
overflow, and `make signoff SIGNOFF_FLAGS=--record` there gave runs osc_degree-signoff-23 and
pointsman_osc-signoff-17, with the top run whole, and the own checks. Later commits change
only documents, run records, the text of a listed miss and the run names that `make reports`
writes into its tables.

| target (specification) | measured | run, commit |
|---|---|---|
| whole sign-off, partition | SIGNOFF PASS, 29 checks pass (lock included), none fails | osc_degree-signoff-23, 92d5600 |
| whole sign-off, top | SIGNOFF PASS, 30 checks pass (lock and `levels` included), none fails, the top run whole | pointsman_osc-signoff-17, 92d5600 |
| 160 MHz at the slow corner, partition, every mode | setup +0.307 ns, hold +0.085 ns, recovery +1.837 ns, removal +0.109 ns, with extracted parasitics, 5% OCV, `func`, `scan`, `mbist` | osc_degree-signoff-23, 92d5600 |
| 160 MHz at the slow corner, top, every mode | setup +0.086 ns, hold +0.041 ns, recovery +0.226 ns, removal +0.289 ns | pointsman_osc-signoff-17, 92d5600 |
| flat timing across the hierarchy, every mode, slow and fast | 46 of 46 items pass: setup +0.054 ns at the slow corner, hold +0.068 ns at the fast corner | `make flat-timing` in the run of 92d5600 |
| about 25,000 cells a partition, 27,000 at the top | 39,515 and 70,722 after synthesis, `PAYLOAD_CHANNELS` = 1 | osc_degree-signoff-23, pointsman_osc-signoff-17 |
| `PAYLOAD_CHANNELS` within 1 to 5, nearest 25,000 cells | 1 (37,892 cells; 5 gives 63,718) | run record cells, 755f253 |
| each degree one word a cycle each way, at any `PAYLOAD_CHANNELS`, frames of 4 to 128 bytes | **not met.** Receive loses frames of 4 to 13 bytes (4 to 16 and 33 to 37 with random data) with all degrees and the host at line rate. Transmit reads 1.0000 at 1 from 11 to 128 bytes except random 25, 41, 57 and 65 to 73 (0.8976 at worst), and 0.5769 to 0.9662 from 4 to 10 bytes (0.3937 at the top level with every degree running, 4-byte all-ones frames); the host loop keeps its rate only at 29 to 32, 61 to 64, 93 to 96 and 125 to 128 bytes; at 2 to 5, with the 32-cell transmit pool, every single-channel, split and spread calendar and two lines feeding each measured line read 1.0000 with frames over 10 bytes, except random frames of 25 and 65 to 73 bytes (0.9157 to 0.9985 at commit 7cb5c90, `run_rate-random-frame-length`), and long runs of contiguous entries read 0.9945 to 0.9988. Every miss is listed in `signoff/pending` | `tb/unit/run_rate.sh 1 2 3 4 5` and `tests/backlog.sh 5` at 1832746 and cb5a7a5, `make rate-host` at de52a07; `tests/line_rate.sh`, run records tx-rate-2, line-rate-2 and line-rate-4; `make rate-short` in CI at 92d5600 |
| 16 SRAMs as placed, one 256x32 transmit SRAM a partition | **not met at 2 to 5 payload channels**: met at 1, the value laid out (16 placed); from 2 on the block holds 20 and has no layout (`tx-sram-count-payload-channels`) | osc_degree-route-22; specification, Transmit |
| utilization 62% partition, 64% top | met at the floorplan: partition 62.8%, 68.0% placed, 69.5% routed; top 64.9% at the floorplan, 73.72% routed in the layout report (layout report's band 63% to 74%) | osc_degree-route-22, pointsman_osc-route-26 |
| die: partition at most 1,470,000 um2, top at most 8,850,000 um2, 2:1, channels of 40 um | partition 917.28 x 1,598.94 um (1,466,676 um2); top 4,202.88 x 2,101.68 um (8,833,109 um2), channels 39.84 um, the outlines of release 1.1 | osc_degree-signoff-23, pointsman_osc-signoff-17 |
| `line_words_per_cycle` at least 1.0 | 1.0000 data words per payload slot, the worst payload channel of either line of every degree while frames wait, with no frame lost, `PAYLOAD_CHANNELS` = 1 (the workload's 64-byte all-ones frames) | osc_degree-signoff-23, pointsman_osc-signoff-17 |
| testbench runs pass at RTL and on both netlists | the sign-off bench: 12 of 12 at RTL; gatesim 24 of 24 at the partition and 24 of 24 at the top; the eight runs beyond the bench's twelve pass at RTL only (`tb/run_bench.sh`, 20 of 20) | osc_degree-signoff-23, pointsman_osc-signoff-17; CI |
| coverage 90% of lines and branches | partition draw 98.15% of lines, 95.22% of branches; whole-design draw 98.52% of lines, 95.31% of branches | osc_degree-signoff-23, pointsman_osc-signoff-17 |
| mutants: 85% of all, 70% of control | partition draw 86.7% (26 of 30) and 85% (17 of 20); top draw 90% (27 of 30) and 95% (19 of 20) | osc_degree-signoff-23, pointsman_osc-signoff-17 |
| power at peak: every channel back-to-back 64-byte all-ones frames both ways, the DCCs too, the host at full rate | the workload's peak window of 8,640 cycles (265,563 ns to 319,562 ns): partition 81.98 mW; top 500.8 mW, the four partitions included | osc_degree-signoff-23, pointsman_osc-signoff-17; run record power-window-1 |
| IR drop 0.8% a level at peak | partition 0.092% on VDD and 0.066% on VSS (fed at its 336 TopVia2 landings, 81.98 mW); top 0.52% on VDD and 0.41% on VSS at 500.8 mW, fed at the five taps per rail | osc_degree-signoff-23, pointsman_osc-signoff-17 |
| electromigration at 1.25 times peak against 70% of half the LEF limit | met at both levels: top Metal1 0.912 (a VSS pin segment in the east column), TopMetal2 0.869 (126.5 mA against 145.6 mA), Metal5 0.772, TopMetal1 0.761; partition Metal1 0.752 at worst | `make check-em` on osc_degree-signoff-23 and pointsman_osc-signoff-17 |
| TopMetal2: 5 um beside lines over 5 um wide for over 50 um | top: 4,896 shapes, none closer; partition has no TopMetal2 | `make check-tm2` in the run of 92d5600 |
| DRC and LVS clean | partition clean; top clean | osc_degree-signoff-23, pointsman_osc-signoff-17 |
| equivalence of the last netlist with the RTL | partition and top: the sign-off command's equivalence and rtl checks pass; `make equiv` proves RTL to synthesis (from reset) and synthesis to the routed netlist equal | osc_degree-signoff-23, pointsman_osc-signoff-17; `make equiv` in CI |
| scan: eight chains, every flip-flop but the TAP's and the divider's | shift simulation 8 of 8 chains at both levels, through the four partitions at the top | `make scan-shift` in the run of 92d5600 |
| scan shift at 20 MHz, full scan and clock gating | **clock gating not met**: no clock gate in the design (`clock-gating`); full scan and shift at 20 MHz are met | sign-off mode `scan`; `make scan-shift` |
| no control output unknown after reset | 6 of 6 steps pass on the final netlists | `make reset-x-netlist` in the run of 92d5600 |
| memory BIST of all 16 SRAMs at 160 MHz through the TAP | the March test through the TAP passes on both routed netlists together (`test=tap_bist`) | `make bist-netlist` in the run of 92d5600 |
| global route hands detailed routing no overflow | **not met.** 46 tracks on 41 gcell edges at the top and 4 on 4 in the partition (29 on 26 and 1 on 1 on the netlists of f13dd51, 20 and none on the release 1.2 netlists); 0 router violations | osc_degree-route-22, pointsman_osc-route-26; f13dd51, 8ba1ce1 |
| routed ECO mends tens of paths | the top's routed repair took setup from -0.433 ns to -0.053 ns, and the ECO to +0.054 ns in the flow's timing in one round (+0.086 ns at sign-off); the partition's routed repair took -0.210 ns to +0.242 ns and its ECO found nothing to mend | pointsman_osc-route-26, osc_degree-route-22, 6705dfd |

## Status

Release 1.3 gives SIGNOFF PASS at both levels from one `make signoff SIGNOFF_FLAGS=--record` in a
clean clone of commit 92d5600: runs osc_degree-signoff-23 and pointsman_osc-signoff-17, the top
run whole. `make signoff` ran 25 steps, passed 25 and failed none, with 3 listed misses, and the own checks pass with the misses that
`signoff/pending` lists, `make check-em` at both levels included. The design does not meet three
requirements of the statement of work, and global route does not reach detailed routing without
overflow, so the design is not signed off at these targets:

- "At any value, each degree sustains one word per cycle each way." Frames of 4 to 128 bytes are
  accepted, and the misses are listed in `signoff/pending` with their figures:
  - Receive loses frames of 4 to 13 bytes (4 to 16 and 33 to 37 with random data) in the
    partitions' receive rings when all four degrees and the host run at line rate, and the frame
    that follows such a frame on the same channel, each loss counted in RX_DROPS
    (`line_rate-receive`). The switch starts one bank window a cycle, and such frames ask for up to
    1.94 (run record line-rate-3). Random frames of 65 to 67 bytes are dropped at the switch for
    lack of cells behind the transmit shortfall at those lengths.
  - Transmit reaches 0.5802 data words per payload slot with random 4-byte frames and 0.9662 at
    10 bytes in the transmit rate bench (`run_rate-short-frames`), and 0.3937 with 4-byte all-ones
    frames (0.4918 random) with all four degrees and the host running (`make rate-short` in CI at
    commit 92d5600, the same at b2463e4 before the TX_FRAMES mend; `line_rate-transmit`): the switch decides every 8 cycles and
    the partition's credit loop is about 25 cycles for a one-beat cell. A schedule that starts more
    than one window a cycle was estimated at 3,000 to 4,000 cells at the top, which its outline
    cannot hold at 64%.
  - Random frames of 25, 41, 57 and 65 to 73 bytes from one channel read down to 0.8976
    (`run_rate-random-frame-length`, and `line_rate-transmit` at the top level), limited by the
    switch's start pacing.
  - At `PAYLOAD_CHANNELS` 2 to 5 the partition shares a pool of 32 transmit cells in two SRAMs
    by each channel's share of the calendar. Every single-channel, split, spread, 61/3, 59/5 and
    3/17/26/9/9 calendar reads 1.0000 with frames over 10 bytes, as do both inputs of
    `tests/backlog.sh 5` (two lines feeding each measured line), except random frames of 25 and
    65 to 73 bytes (0.9157 to 0.9985 at commit 7cb5c90, `run_rate-random-frame-length`). Long runs of contiguous entries
    still run a channel dry: the calendar drawn from seed 3 reads 0.9945 to 0.9950 at 3 to 5 and
    the 3/17/26/9/9 calendar 0.9980 with 64-byte frames at 5, because the switch egress starts
    cells to a degree's channels in turn (`run_rate-block-calendars`). The `dcc-random-128` runs
    read 1.0000 but fail their set-up check, which the new egress order no longer meets
    (`run_rate-dcc-between`). Figures of `tb/unit/run_rate.sh 2 3 4 5` at commit 1832746.
  - With the host looping frames of the lines' length at its input rate (`make rate-host`), the
    host stream keeps its rate only at 29 to 32, 61 to 64, 93 to 96 and 125 to 128 bytes, and the
    ingress reaches 0.50 to 0.99 of the input rate at other lengths (`host_loop-lengths`). The host ingress takes frames without a route at
    one beat a cycle from 13 bytes (`test=host_ingress`), and the host output port takes only its
    own two bank windows in 16 and reads one half cell in each, so frames whose half cells are not
    full (a 100-byte frame takes four windows, 32 cycles for 25 beats) leave the port at less than
    32 bits a cycle.
- Global route hands detailed routing 46 tracks over capacity on 41 gcell edges at the top and 4
  on 4 in the partition on the netlists of commit 6705dfd (`routed-overflow-pointsman_osc`,
  `routed-overflow-osc_degree`; 29 on 26 and 1 on 1 on the netlists of commit f13dd51, 72 on 67
  at the top at the default synthesis effort, 20 and none on the release 1.2 netlists, runs
  pointsman_osc-route-24, osc_degree-route-21, pointsman_osc-groute-18, osc_degree-route-17 and
  pointsman_osc-route-20). At the top the rest
  stands where the east column meets the partition row, in the band's top rows and at the queue
  manager's free-list logic. Detailed routing ends with no violation at both levels.
- "scan shift at 20 MHz, full scan and clock gating." The design has no clock gate: every register
  is clocked by the tree and holds its value through its enable, synthesis infers no gate and the
  layout keeps the kit's gate cells out (`clock-gating`).
- "Each partition holds two 256x32 receive and one 256x32 transmit packet SRAM", and the block
  has "16 SRAMs as placed". That holds at `PAYLOAD_CHANNELS` = 1, the value that is laid out. From
  2 payload channels on, the transmit pool has 32 cells in two SRAMs, so the block holds 20; the
  floorplan places three SRAMs a partition, so no layout exists at 2 to 5, and synthesis at 5
  misses the clock's estimate by 3.00 ns (`tx-sram-count-payload-channels`). With the one SRAM of
  the statement of work, five payload channels read 0.9966 with two-cell frames and 0.7980 on the
  3/17/26/9/9 calendar (design review P1).

The floorplan utilization is within the specification's figures (62.8% and 64.9%, runs
osc_degree-route-22 and pointsman_osc-route-26) with synthesis at max effort (run record
utilization-1 gives the other efforts that were tried).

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
derived from its own synthesized area. It stands at its plan, which is not built: the document
`doc/release_2_plan.rst` gives its switch schedule with the demand of every frame length from 4 to
128 bytes in generated tables (`make schedule-table`, from `scripts/schedule_demand.py`), and the
design review gives its rows D1 to D11. Its first RTL is kept as a patch that applies at commit
857914a, with its figures in run record release-2.0-rtl-1, because the top does not route on its
outline yet. The trial patches `tx-rate-3.patch` and `line-rate-3.patch` apply at the commits that
their run records name. None of these patches is built or run in CI.

Closed: the specification with its interface and review table, the reference model, the RTL of
both levels with all 16 SRAMs, the testbench (twenty runs pass at RTL, the twelve of the sign-off
bench also on both levels' netlists) with the line rate runs, constraints by mode, the flow of both levels through scan,
clock trees, routing, repair, a routed timing ECO, fill and GDS, the hand-off views and the
integration notes of release 1.3.

Known weaknesses, not listed by a check:
- Margins are thin in places: the top's sign-off reads setup +0.086 ns and hold +0.041 ns,
  flat timing +0.054 ns of setup at the slow corner, and the partition's synthesis meets the
  clock's estimate by 0.009 ns.
- The top-level bench picks a faulty SRAM by a part of its name, so its `u_tx_ram` faults also
  land in `u_tx_ram1` at 2 to 5 payload channels, and the March test run there would still pass if
  `u_tx_ram1`'s fail flag were not joined. A throwaway copy with one stuck bit in `u_tx_ram1` alone
  was seen to fail it.
- Mutant survivors of the partition's draw (run osc_degree-signoff-23), which the sign-off bench
  does not catch: a bit of the all-ones mask that a flush lays over a held closing flag
  (`hdlc_tx.sv` line 477), the packing of kept bits and the abort classification in the
  destuffer (`hdlc_destuffer.sv` lines 109 and 86), all three of which the unit benches
  `hdlc_tx_tb` (far-end cut case) and `hdlc_destuffer_tb` catch on a scratch copy of the RTL, but
  which the sign-off command's draw does not run; `s1_open` stuck at 1 in the line DCC channel's
  transmit engine (`hdlc_tx.sv` line 366), which every transmit unit bench also passes on a
  scratch copy (64, 43, 38 and 17 passed), as does a scratch case that flushes an engine holding
  only fill flags (40 draws): it is neither caught by a test nor shown equivalent; `in_close` of the receive buffer (line
  234, argued equivalent, a proof was undecided), the ring-full condition of the receive buffer
  (line 420, caught only by the receive hold bench) and the read of the transmit mark time's low
  half (`degree_regs.sv` line 259, which matters only after 2^32 cycles). At the top (run
  pointsman_osc-signoff-17): `switch_drop_q` never reset (argued equivalent), `next_first` stuck at 1 in the host ingress's `host_in_tready`, bit 16 of the loss-of-frame count (not reachable in the bench) and the receive buffer's ring-full condition.
- The sign-off command's mutation flow reads the RTL through its own front end, which took a
  register that only its reset writes as undefined (the transmit grant pointer at one payload
  channel, fixed in release 1.3). No project check looks for other such registers; a search of
  the Yosys-read top found none but one unused input bit.
- The bound of 15 beats on the partition's transmit write queue is checked only in the project's
  own RTL builds (`tb/tx_queue_check.sv`), because it reads the queue's count inside the design;
  the sign-off command's bench runs, on RTL and on netlists, go without it.
- The transmit rate bench (`tb/unit/tx_rate_tb.sv`) drives the RTL of the switch egress and bank
  scheduler with a model of the queue manager whose pops take 3 cycles and see no other port.
- The sign-off command's bench takes at most twelve runs, so `host_cells`, `bist_reset`,
  `host_ingress` and `calendar_cut` run at RTL only (`tb/run_bench.sh`, in CI), and no netlist
  run, coverage or mutant draw uses them. `calendar_cut` finds the faulty state in one cut in four
  to ten, so it makes 12 cuts. `host_cells` does not judge `host_in_tready` cycle by cycle.
- From 2 payload channels on, a data communications channel that lends its cell keeps its frames
  waiting for up to about 2,500 cycles, the lending counts on a cell already sent reaching the
  partition within 16 cycles, which no check asserts, and a calendar change that raises a
  one-entry channel's share while one of its frames waits for its second cell could underrun
  that frame. These come from reading the RTL and are untested.
- The sign-off IR run's current file does not balance at many Metal1 nodes: in the partition's
  VSS file of run osc_degree-signoff-12, 48,894 of 225,389 Metal1 nodes that join two resistors
  and no cell terminal differ by more than 1 uA between the two. The electromigration check reads
  each segment as the file gives it, so a single Metal1 pin segment's figure follows the solver's
  division of a rail's current among overlapping shapes (run record osc_degree-route-9), and
  `make check-em` prints the balance of the file beside every segment over its limit. On the
  layouts of release 1.3 no segment is over its limit (worst Metal1 0.912 at the top).
- The flat IR run of both levels with the five taps per rail as the only sources (review case S6)
  is not built: no tool here solves the partitions' grids and the top's grid as one network, so
  the two runs' drops are added (0.06% and 0.51% at peak).
- After power-on the degree and host outputs are undefined until `rst_n` has been low for six
  `clk` edges, because the core reset reaches the port registers through registers on `clk`.
  The interface document says so, and the testbench judges no output before then, so the first
  six cycles after power-on are not checked.
- RX_BAD takes one count a cycle, so a run of more than about 48 back-to-back frames of 8 bits or
  fewer on one channel loses counts (84 of 100 one-bit frames counted in a unit run), and a frame
  of up to 13 bits cut by loss of frame or of its last slot is not counted as bad.
- The top-level testbench builds in 10 to 38 minutes, most of it one 11 MB C++ file of the
  bench itself, and its twelve runs take about 84 s, over the 40 s that the sign-off command asks
  for its gate-level and mutation runs. CI builds it twice (the sign-off bench and the line rate
  runs).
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

## Release 1.3

Release 1.3 repairs six faults of release 1.2, each with a test that fails on the release 1.2 RTL
and passes now: host frames dropped for lack of cells (`test=host_cells`), a counted frame that
lost its FCS at a calendar cut (`hdlc_tx_tb`, `test=calendar_cut`), transmit below line rate at
five payload channels (`tests/backlog.sh 5`, `tb/unit/run_rate.sh`; mended in part, see Status),
a frame wholly inside one payload word not counted (`hdlc_destuffer_tb`), partition registers
kept through a memory test (`test=bist_reset`), and host frames of 13 to 20 bytes below one beat
a cycle (`test=host_ingress`). From 2 payload channels on, the transmit pool has 32 cells in two
SRAMs, which mends the five-channel case of the fault except long runs of contiguous calendar
entries. The workload drives the specification's peak in a window that it
prints, and power, IR drop and electromigration are taken in it (run record power-window-1); the
top's TopMetal2 straps are 26 um wide for the east tap's current at that peak.
The clock gating is listed as a miss. The first layout's partition sign-off failed on the
mutation flow's reading of the transmit grant pointer; the pointer is now a constant at one
payload channel, and both levels were laid out again (run record release-1.3).

Its third pass mends two receive counts, each with a test that fails before the mend: runs of bad
frames of up to 8 bits one flag apart (`tests/rx_bad.sh`, `test=rx_bad_run`) and frames of 1 to 13
bits cut by loss of frame or of their last receive slot (`test=rx_cut_short`, and the `hdlc` run of
the sign-off bench). Synthesis at max effort brings both levels within the floorplan utilization
(run record utilization-1). The review of the 32-cell transmit pool (design review P1 to P7) led
to the take-back of credits above a cut share; the netlists at one payload channel did not change.

Its fourth pass counts a frame in TX_FRAMES only when the last bit of its closing flag has left
in a slot, so that a far end whose receive calendar changes with the near end's transmit calendar
receives every counted frame whole, and a frame whose flag was still held at a flush is counted
in TX_FLUSHED (the transmit engine bench's far-end cut case and the top-level bench's `dcc` run
at seeds 1, 5, 7 and 11 fail before the mend). The top's reset nets are built as buffer trees
by location, and long clock trunk nets keep their drive after the tree's setup repair. Both
levels were laid out again and signed off (run record release-1.3).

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
| `tests/rx_bad.sh [VALUES] [TESTS]` | the partition bench's bad-frame count runs `rx_bad_run` and `rx_cut_short` on copies built with one and five payload channels |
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
