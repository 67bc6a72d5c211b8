Release 1.3: repairs of release 1.2, laid out once
==================================================

Release 1.3 mends six faults of release 1.2, restores the peak-power window of the sign-off,
and lists the missing clock gating. Each repair has a test that fails on the release 1.2 RTL
(commit 857914a) and passes on the merged RTL (commit de52a07). Both levels were laid out from
that RTL, the partition's sign-off failed once on the mutation flow's reading of the RTL, and after
a one-line change of the transmit grant pointer both levels were laid out again and signed off
(runs osc_degree-signoff-18 and pointsman_osc-signoff-13). Two more passes of repairs followed,
and the last layouts are signed off in runs osc_degree-signoff-23 and pointsman_osc-signoff-17
(fourth pass).

Faults and their tests
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 36 22 20

   * - Fault
     - Cause and repair
     - Test
     - Before / after
   * - host frames dropped for lack of cells
     - The queue manager applied the no-cells rule to the host as to a degree and decided the
       host's request as soon as one cell was free. The host's admission now waits until 2 cells
       stay unreserved after every admission ahead of it, and ``host_in_tready`` falls at a
       frame start while fewer than 2 are unreserved.
     - ``test=host_cells``
     - 77 of 80 host frames, DROP_NO_CELLS 7 for 4 lost degree frames / 80 of 80, counts exact
   * - a counted frame loses its FCS at a calendar cut
     - A flush cut every stage marked open, also behind the closing flag of the frame that
       TX_FRAMES had counted. A stage is now cut only while every newer stage holds bits of the
       same open frame.
     - ``hdlc_tx_tb`` flush case, ``test=calendar_cut``
     - 173 to 186 bad trials a seed, TX_FRAMES 20,509 for 20,508 frames / 0, equal
   * - transmit below line rate at 5 payload channels
     - Rings of 2 cells with 2 spares for 7 channels, and an egress that split frames across
       channels. From 2 payload channels on, the partition now grants credits against its free
       cells by each channel's calendar share (2 to 8 cells), the data communications channels
       hold 1 cell and lend it while idle, and the egress sends a frame's second cell first.
     - ``tests/backlog.sh 5``, ``tb/unit/run_rate.sh``
     - input B 0.6324 to 0.8891 / 1.0000; input A 0.8554 to 0.9723 / 0.9966 to 1.0000 (10 of
       12 cases still fail, listed as ``backlog-input-a``)
   * - a frame wholly inside one payload word is not counted
     - The receive engine closed the old frame before the word's first event and opened one after
       its last. It now finds the frame between them from the destuffer's bit counts and closes
       it as bad.
     - ``hdlc_destuffer_tb`` short-frame cases
     - 286 closes missing, the 3-bit frame uncounted / 0 missing
   * - partition registers keep their values through a memory test
     - The register block took the core reset. It now takes the datapath reset, as the switch's
       registers do.
     - ``test=bist_reset``, ``osc_degree_tb``
     - 29 errors (IRQ_ENABLE 0xFF, calendars and counters kept) / 0
   * - host frames of 13 to 20 bytes below one beat a cycle
     - The cell writer took a frame's first beat only after the previous admission had been
       answered. It now starts a frame while the request of a closed frame is unanswered.
     - ``test=host_ingress``
     - 0.680 at 13 bytes, 0.845 at 17 / 1.000 from 13 bytes

The sign-off of the first layout
--------------------------------

Layout of commit de52a07: partition setup +0.242 ns, hold +0.091 ns, 3 tracks over capacity after
global route, 0 router violations (run osc_degree-route-19); top setup +0.091 ns, hold +0.104 ns,
54 tracks over capacity, 0 router violations, placed at -0.914 ns (run pointsman_osc-route-21).
``signoff run signoff/osc_degree.toml --record`` on commit edcf5c9 (run osc_degree-signoff-17)
passed 28 checks and failed ``mutants``::

    error run: with no mutant on, run test=workload of pointsman_osc_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL, after: ERROR [cycle 51129] the host input carried 6010 beats in
    the 8640 cycles of the peak window

CI on the same commit failed the same way at the top (coverage-mutants), and also failed the
floorplan utilization (63.1% and 65.1%) and the top's placed slack (-0.914 ns).

Diagnosis. On the Yosys-read RTL the partition stopped transmitting after about four frames a
channel (``test=txpool``: TX_FRAMES[2] reads 4 of 10), and the workload, switch, flood, framing,
hdlc and dcc runs failed the same way. A monitor on the transmit buffer in both readings showed
the first difference: a credit that the RTL grants to channel 2 at a write count of 2 is never
granted in the Yosys reading. The Yosys netlist drives the grant pointer with ``3'hx``: at
``PAYLOAD_CHANNELS`` = 1 it was a register that only its reset wrote, and the reader took it as
undefined, so the grant's channel index was undefined. The Yosys-read ``tx_buffer`` alone, inside
the RTL bench, failed ``test=txpool`` as the whole partition did.

Fix. The grant pointer is a generate-time constant at one payload channel (commit 7ce4ade). The
Yosys-read ``tx_buffer`` then passes ``test=txpool``. Synthesis drops three kept flip-flops.

Layout of the fixed RTL
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Partition, run osc_degree-route-20 (94b52ee)
     - Top, run pointsman_osc-route-22 (96a7be8)
   * - placed setup, ideal clocks
     - +0.246 ns
     - +0.113 ns
   * - global route overflow
     - 1 track on 1 gcell edge
     - 53 tracks on 50 gcell edges (listed)
   * - routed setup, flow's own timing
     - +0.158 ns
     - -0.032 ns (listed), +0.036 ns at sign-off
   * - routed hold, fast corner
     - +0.090 ns
     - +0.109 ns
   * - router violations
     - 0
     - 0
   * - utilization at floorplan, placed, routed
     - 63.1% (listed), 68.2%, 69.62%
     - 65.1% (listed), 69.9%, 74.02% (listed)

The first routed top of the fixed RTL, with the ECO of commit de52a07, ended at -0.130 ns after
three rounds (-0.576 ns after the routed repair), on the switch ingress FIFOs' read-select nets:
the placement repair had strung them through up to twenty buffers in series, each driving seven
loads and the next. The ECO now takes the buffers of chains deeper than the level's limit off the
paths that miss and repairs the design rules and timing: -0.060 ns after its first round
(commit 96a7be8). Its repair then took back every move as not worth its area; the tool layer's
hook gives the ECO an area price of 30 a period, and rounds ended at -0.026 to -0.042 ns. A
setup margin of 0.15 ns instead of 0.05 ns gave -0.143 to -0.160 ns, and a higher effort changed
nothing; neither was kept. Six rounds end at -0.032 ns on the queue manager's queue counts,
whose worst path has its launch clock 0.32 ns after its capture clock. The sign-off command's
slack check read that layout at +0.036 ns setup and +0.104 ns hold, before the whole run.

A second setup repair after legalization at placement was committed (94b52ee) and taken out
again (f355a87): it never ran, because on the fixed netlists the first repair already leaves
placement at +0.113 ns.

Sign-off
--------

``signoff run signoff/osc_degree.toml --record`` (run osc_degree-signoff-18)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  crossings    6 of 6 items passed, 70 s
    PASS  macros       7 of 7 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  lvs          10 of 10 items passed, 416 s
    PASS  parasitics   3 of 3 items passed, 2294 s
    PASS  electrical   28 of 28 items passed, 2294 s
    PASS  corners      15 of 15 items passed, 2295 s
    PASS  slack        63 of 63 items passed, 2295 s
    PASS  routing      6 of 6 items passed, 2327 s
    PASS  drc          3 of 3 items passed, 2338 s
    PASS  coverage     3 of 3 items passed, 2343 s
    PASS  bench        15 of 15 items passed, 2344 s
    PASS  power        3 of 3 items passed, 2401 s
    PASS  exceptions   3 of 3 items passed, 2434 s
    PASS  constrained  26 of 26 items passed, 2434 s
    PASS  clocks       15 of 15 items passed, 2434 s
    PASS  sdc          32 of 32 items passed, 2435 s
    PASS  rtl          6 of 6 items passed, 2484 s
    PASS  ir           2 of 2 items passed, 2552 s
    PASS  gatesim      24 of 24 items passed, 2751 s
    PASS  mutants      2 of 2 items passed, 2895 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_peak_start_ns=2.6556e+05 bench_peak_end_ns=3.1956e+05 bench_line_words_per_cycle=1 synth_cells=40458 die_area_um2=1.4667e+06 core_area_um2=1.4445e+06 cell_area_um2=8.572e+05 wire_length_um=2.0799e+06 power_mw=80.132 period_ns=6.25 setup_slack_ns=0.18683 hold_slack_ns=0.084554 timed_endpoints=66720 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS osc_degree: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first whole run of the top (pointsman_osc-signoff-12) read a GDS that the layout had written
before its last ECO round, because the build folder was copied while the GDS merge ran: 25 checks
passed up to gatesim, ``lvs`` failed (``gds/wires: 2011 shapes of the database are missing from
the GDS``) and the run was stopped. With the GDS of the same DEF the whole run was made again.

``signoff run signoff/pointsman_osc.toml --record`` (run pointsman_osc-signoff-13)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  crossings    11 of 11 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 379 s
    PASS  electrical   28 of 28 items passed, 381 s
    PASS  corners      15 of 15 items passed, 387 s
    PASS  slack        72 of 72 items passed, 388 s
    PASS  exceptions   3 of 3 items passed, 658 s
    PASS  clocks       30 of 30 items passed, 658 s
    PASS  constrained  26 of 26 items passed, 659 s
    PASS  sdc          33 of 33 items passed, 659 s
    PASS  macros       11 of 11 items passed, 1610 s
    PASS  rtl          6 of 6 items passed, 2049 s
    PASS  bench        16 of 16 items passed, 2097 s
    PASS  power        4 of 4 items passed, 2329 s
    PASS  lvs          11 of 11 items passed, 2578 s
    PASS  coverage     3 of 3 items passed, 2628 s
    PASS  ir           2 of 2 items passed, 2716 s
    PASS  routing      6 of 6 items passed, 2786 s
    PASS  gatesim      24 of 24 items passed, 2896 s
    PASS  mutants      2 of 2 items passed, 4363 s
    PASS  drc          3 of 3 items passed, 5706 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_peak_start_ns=2.6556e+05 bench_peak_end_ns=3.1956e+05 bench_line_words_per_cycle=1 synth_cells=72292 die_area_um2=8.8331e+06 core_area_um2=8.7295e+06 cell_area_um2=1.7462e+06 wire_length_um=7.2215e+06 power_mw=497.3 period_ns=6.25 setup_slack_ns=0.035675 hold_slack_ns=0.10411 timed_endpoints=1.3267e+05 exceptions=11 excepted_endpoints=788 max_delays_ns=6.25
    SIGNOFF PASS pointsman_osc: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks
----------

Run on a rebuild of both layouts from commit 96a7be8 in a second build folder, whose DEFs, GDS,
netlists and views were identical to the signed-off ones:

- ``make check-slack``: placed setup +0.246 ns (partition) and +0.113 ns (top), both pass.
- ``make check-routed``: pass, with the listed overflow of both levels and the top's routed setup of -0.032 ns.
- ``make check-floorplan``: 42 and 58 items pass, the floorplan utilization listed at both levels.
- ``make check-power-sources``, ``scan-shift`` (8 of 8 chains at each level), ``reset-x-netlist`` (6 of 6), ``check-layout-report`` (20 of 20 at each level, the top's 74.02% listed), ``flat-timing`` (46 of 46, the two slow setups listed), ``check-tm2``, ``bist-netlist`` (the March test through the TAP on both routed netlists) and ``handoff`` of both levels: pass.
- ``make check-em`` on run pointsman_osc-signoff-13: **fails** at 1.25 times the peak
  (497.3 mW at the top). The partition passes every layer (Metal1 0.628 at worst). At the top,
  two TopMetal2 segments of the strap beside tap 5 (VDD at 3,832.25, 1,050.84 to 1,070.65) carry
  125.5 mA against 123.2 mA (1.019), and one Metal1 segment in the east column (VDD at 3,920.35,
  1,040.00) carries 0.1035 mA against 0.0910 mA (1.137); TopMetal1 reads 0.941 and Metal5
  0.806. Listed as ``electromigration-pointsman_osc``.
- ``tb/run_bench.sh`` at RTL on commit 14f5c00: 16 runs, 0 failed, 114.3 s.
- CI (``.ci/run``) in a clean clone of commit 14f5c00: 22 steps passed, 0 failed, 9 listed misses, in 3,290 s, beside the top's sign-off run.

Second pass: transmit pool and TopMetal2 straps
-----------------------------------------------

Fault 3 at five payload channels came from a transmit pool of 16 cells: five channels of about
three cells each and the data communications channels' cells did not fit. From 2 payload channels
on the pool now has 32 cells in two 256x32 SRAMs, the top bit of the cell number choosing the
SRAM (commit 1832746). At one payload channel the partition synthesizes to the same netlist text,
so the partition's layout of run osc_degree-route-20 stands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case (PAYLOAD_CHANNELS = 5)
     - 16 cells (de52a07)
     - 32 cells (1832746)
   * - ``tests/backlog.sh 5`` input A, 73 to 88 bytes, seeds 1 to 3
     - 0.9966 to 0.9994, 2 of 12 pass
     - 1.0000, 12 of 12, no abort
   * - ``tests/backlog.sh 5`` input B
     - 1.0000
     - 1.0000, 12 of 12
   * - ``run_rate.sh`` 65-byte all-ones, equal shares / 3/17/26/9/9
     - 0.9961 / 0.7980
     - 1.0000 / 1.0000
   * - ``run_rate.sh`` block calendar of seed 3 at 3, 4, 5
     - 0.9945, 0.9950, 0.9948
     - the same (listed)
   * - ``run_rate.sh`` 3/17/26/9/9 block, 128 / 64 bytes
     - 0.9994 / 0.9980
     - 1.0000 / 0.9980 (listed)

The block calendars still miss because the switch egress starts cells to a degree's channels in
turn, so the channel of a long run waits for its turn with credits unused; a larger share for it
gave the same figures. The March test at 5 passes with the new SRAMs, and a throwaway copy with one
stuck bit in ``u_tx_ram1`` of degree 2 failed it (16 errors). ``tests/channels5.sh`` passes.

Electromigration at the top failed on the TopMetal2 strap beside tap 5 (125.5 mA against
123.2 mA). The top's TopMetal2 straps are now 26 um wide (commit a649f12), which moves the taps
and the partitions' TopVia2 landings by 2 um; ``make power-sources`` wrote them into both sign-off
configurations. Global placement is unchanged, and the stages after it differ. Run
pointsman_osc-route-23: placed setup +0.113 ns, routed repair -0.545 ns, ECO +0.033 ns after one
round, hold +0.106 ns, 72 tracks over capacity on 67 gcell edges handed to detailed routing, 0
router violations, 93,206 cells, routed utilization 73.84%. Flat timing passes 46 of 46 items
(setup +0.033 ns, hold +0.069 ns), and the three rows that had listed -0.032 ns were removed.

``make signoff SIGNOFF_FLAGS=--record`` on commit e15a064: both layouts up to date,
osc_degree-signoff-19 passed 29 checks with the figures of run osc_degree-signoff-18 (setup
+0.187 ns, hold +0.085 ns, 80.13 mW, IR 0.0645%, coverage 98.68% / 95.50%, mutants 86.7% / 90%).
Run pointsman_osc-signoff-14::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  crossings    11 of 11 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 294 s
    PASS  electrical   28 of 28 items passed, 296 s
    PASS  corners      15 of 15 items passed, 328 s
    PASS  slack        72 of 72 items passed, 331 s
    PASS  lvs          11 of 11 items passed, 1880 s
    PASS  bench        16 of 16 items passed, 2002 s
    PASS  exceptions   3 of 3 items passed, 2009 s
    PASS  constrained  26 of 26 items passed, 2010 s
    PASS  clocks       30 of 30 items passed, 2010 s
    PASS  sdc          33 of 33 items passed, 2011 s
    PASS  macros       11 of 11 items passed, 2294 s
    PASS  rtl          6 of 6 items passed, 2294 s
    PASS  coverage     3 of 3 items passed, 2306 s
    PASS  gatesim      24 of 24 items passed, 2318 s
    PASS  routing      6 of 6 items passed, 2366 s
    PASS  power        4 of 4 items passed, 2766 s
    PASS  ir           2 of 2 items passed, 2931 s
    PASS  mutants      2 of 2 items passed, 3471 s
    PASS  drc          3 of 3 items passed, 4656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_peak_start_ns=2.6556e+05 bench_peak_end_ns=3.1956e+05 bench_line_words_per_cycle=1 synth_cells=72292 die_area_um2=8.8331e+06 core_area_um2=8.7295e+06 cell_area_um2=1.7411e+06 wire_length_um=7.1073e+06 power_mw=497.83 period_ns=6.25 setup_slack_ns=0.00623 hold_slack_ns=0.099611 timed_endpoints=1.3267e+05 exceptions=11 excepted_endpoints=788 max_delays_ns=6.25
    SIGNOFF PASS pointsman_osc: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks of ``make signoff`` passed 25 of 25 with 3 listed misses (the overflow of both
levels). ``make check-em`` passes at both levels:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer (top)
     - pointsman_osc-signoff-13, 22 um
     - pointsman_osc-signoff-14, 26 um
   * - TopMetal2
     - 1.019 (125.5 mA of 123.2 mA)
     - 0.864 (125.8 mA of 145.6 mA)
   * - TopMetal1
     - 0.941
     - 0.757
   * - Metal5
     - 0.806
     - 0.771
   * - Metal1
     - 1.137 (0.1035 mA)
     - 0.979 (0.0891 mA)

The Metal1 figure is the same pin segment in both runs. The current file gives it 0.1035 mA
(run 13) while the other branches at its start node carry 0.0001 mA, so the file does not balance
there. The check takes the figure as it is. CI (``.ci/run``) in a clean clone of commit e15a064:
22 steps passed, 0 failed, 8 listed misses, in 2,880 s, beside the sign-off runs.

Third pass: receive counts, utilization and the transmit pool's credits
-----------------------------------------------------------------------

Two receive faults were mended, each with a test that fails before the mend:

.. list-table::
   :header-rows: 1
   :widths: 22 36 22 20

   * - Fault
     - Cause and repair
     - Test
     - Before / after
   * - a run of bad frames of at most 8 bits, one flag apart, loses RX_BAD counts
     - A frame wholly inside one word closed through a separate close that waited in a count
       stopping at 15, while a word can close one frame and hold another. Both closes of a word
       now leave in one cycle, and RX_BAD adds up to 2 a cycle.
     - ``tests/rx_bad.sh`` (``test=rx_bad_run``), ``hdlc_destuffer_tb``, ``test=hdlc``
     - RX_BAD[2] 166 to 170 of 180 / 180
   * - a frame of 1 to 13 bits cut by loss of frame or of its last receive slot is not counted
     - At a cut the word carries no flag or abort, so a frame without a whole octet was taken
       not to exist. A cut now closes a frame that holds any kept bit.
     - ``tests/rx_bad.sh`` (``test=rx_cut_short``), ``hdlc_destuffer_tb``, ``test=hdlc``
     - 13 of 17 cut lengths uncounted / 0

Synthesis now runs at max effort, which brings the floorplan utilization to 62.4% and 64.9%
(run record utilization-1). Both levels were laid out from commit f13dd51:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Partition, run osc_degree-route-21
     - Top, run pointsman_osc-route-24
   * - cells after synthesis
     - 38,685 (807,376 um2)
     - 70,730 (1,663,202 um2)
   * - utilization at floorplan, placed, routed
     - 62.4%, 67.3%, 69.9%
     - 64.9%, 69.8%, 73.32%
   * - placed setup, ideal clocks
     - +0.274 ns
     - +0.084 ns
   * - global route overflow
     - 1 track on 1 gcell edge (listed)
     - 29 tracks on 26 gcell edges (listed)
   * - routed repair, ECO
     - -0.247 ns, +0.289 ns
     - -0.053 ns, +0.165 ns in one round
   * - routed hold, fast corner
     - +0.093 ns
     - +0.104 ns
   * - router violations
     - 0
     - 0

``make signoff SIGNOFF_FLAGS=--record`` on commit b02f7a7: the top's run
pointsman_osc-signoff-15 passed 29 checks (setup +0.152 ns, hold +0.082 ns, 498.6 mW, IR
0.52% / 0.42%, coverage 98.91% / 95.56%, mutants 90% / 90%) and failed ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail osc_degree: build/signoff/osc_degree/report.json says FAIL

because the partition's run osc_degree-signoff-20 had passed 28 checks and failed ``mutants``::

    FAIL  mutants      1 of 2 items passed, 3420 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (8 others proved equivalent, 1 set aside)
            note: survivor 13 (all): rtl/degree/hdlc_rx.sv:182: 'bits_kill & (pending_count != 4'd0)'
            stuck at 0 in 'short_exists = ...'

No run of the sign-off bench cut a short frame, so the repair of the cut had no test there. The
``hdlc`` run now cuts frames of 1, 6, 8 and 13 bits on channel 2 of every degree by a calendar
commit and sends runs of 1 to 8-bit frames one flag apart (commit 00147ee). It fails with that
term removed (``degree 1 RX_BAD[2] moved by 0 at a cut of a 1-bit frame``) and with the second
survivor of the three-event count. The partition's sign-off was run again on commit 00147ee as
osc_degree-signoff-21: SIGNOFF PASS, 29 checks, mutants 90% (27 of 30) and 90% (18 of 20),
coverage 98.89% / 95.77%, the other figures those of run osc_degree-signoff-20. The top was not run whole again; ``signoff run
signoff/pointsman_osc.toml --only levels`` on the partition's new report passed, 1 of 1 items.

``make signoff`` passed 22 of its 25 steps: the own checks 20 of 21 with 3 listed misses, and
the two sign-off runs above failed. ``make check-em`` failed on one top Metal1
segment (1.040, listed as ``electromigration-pointsman_osc``), whose current the IR run's file
does not balance. Flat timing passed 46 of 46 (setup +0.165 ns, hold +0.058 ns). CI (``.ci/run``)
in a clean clone of commit b02f7a7: 23 steps passed, 0 failed, 6 listed misses, in 3,389 s,
beside the sign-off runs, and in a clean clone of commit ff106c3 (with the credit take-back and
the new tests): 23 passed, 0 failed, 6 listed misses, in 3,545 s.

The review of the transmit pool (design review P1 to P7) found that credits above a share cut
by a commit were never taken back, so idle channels could hold the whole pool at 5 payload
channels. The partition now takes them back and keeps 2 cells for every payload channel (commit
a955750); the netlists at one payload channel are the same text as before, so the layouts above
stand.

Fourth pass: TX_FRAMES at a far-end cut, and the top's reset trees
-------------------------------------------------------------------

One transmit count was mended, with tests that fail before the mend (commit 6705dfd):

.. list-table::
   :header-rows: 1
   :widths: 22 36 22 20

   * - Fault
     - Cause and repair
     - Test
     - Before / after
   * - TX_FRAMES counts a frame that a far end whose receive calendar changes with the near
       end's transmit calendar does not receive whole
     - The transmit engine raised ``frame_sent`` when it composed the closing flag, while up to
       about 124 bits of the frame were still in its stages. When the channel lost its last slot,
       those bits left only after the slots returned, where the far end drops them. The engine
       now raises ``frame_sent`` when the last bit of the closing flag leaves in a slot, and a
       flush while a composed flag is still held makes that frame one abort, counted in
       TX_FLUSHED.
     - ``hdlc_tx_tb`` far-end cut case (540 trials), the top-level bench's ``dcc`` run at seeds
       1, 5, 7 and 11
     - 327 to 353 bad trials a seed (commit 794576c), and the ``dcc`` run failing at all four
       seeds (degree 4 TX_FRAMES[2] 262 for 261 whole frames at seed 11, commit b2463e4) / 0
       bad of 540 (326 with a composed flag held at the cut), all four seeds pass

The mend adds 13 flip-flops to each transmit engine (a synthesis of the engine alone goes from
1,831 cells and 193 flip-flops to 1,941 and 206), so both levels were laid out again.

The first top layout of that netlist (run pointsman_osc-route-25) missed recovery by 0.157 ns
after six ECO rounds. The design repair had chained the core reset's buffers one behind another,
so a register beside degree 1 was reached through 45 buffers, and ``rst_n`` met its synchronizer
beside the pin only after a trip out to the partitions and back. Global placement now builds the
reset nets as buffer trees by location (commit 97993d8). Its first trial (run
pointsman_osc-groute-20, -4.519 ns at global route) took the tie-high net for a reset net and
gave it 1,651 buffers; tie cells are no longer roots. The second (run pointsman_osc-groute-21,
-0.774 ns) showed a ``sg13g2_buf_2`` that the clock tree's setup repair had left on a 1,470 um
trunk net, which clocked the 4,400 registers behind it 1 ns after the rest; tree buffers on nets
over 400 um now get the trunk's strength back after that repair.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Partition, run osc_degree-route-22
     - Top, run pointsman_osc-route-25
     - Top, run pointsman_osc-route-26
   * - flow commit
     - 6705dfd
     - before 97993d8
     - 6705dfd (97993d8)
   * - cells after synthesis
     - 39,518 (815,021 um2)
     - 70,730 (the synthesis log; 70,722 in sign-off)
     - 70,730 (the synthesis log; 70,722 in sign-off)
   * - utilization at floorplan, placed, routed
     - 62.8%, 68.0%, 69.5%
     - not recorded
     - 64.9%, 90.1% (partitions included), 73.72% in the layout report
   * - global route overflow
     - 4 tracks on 4 gcell edges (listed)
     - 48 tracks on 45 gcell edges
     - 46 tracks on 41 gcell edges (listed)
   * - ECO rounds, final setup
     - routed repair -0.210 ns to +0.242 ns; the ECO found nothing to mend
     - 6 rounds, -0.157 ns (recovery), TNS -1.451 ns
     - routed repair -0.433 ns to -0.053 ns, ECO 1 round to +0.054 ns
   * - routed hold, fast corner
     - +0.095 ns
     - +0.095 ns
     - +0.069 ns
   * - router violations
     - 0
     - 0
     - 0
   * - cell area
     - 854,775 um2
     - 1,736,648 um2
     - 1,737,756 um2

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 63f9b45 gave SIGNOFF PASS at
both levels, the top run whole: runs osc_degree-signoff-22 and pointsman_osc-signoff-16. That
clone stood where the sign-off command found no lock files to compare, so it marked its lock
check not applicable; ``signoff run --only lock`` passed at both levels in the working checkout.
The own checks passed, ``make check-em`` at both levels included.

A clean clone of commit 92d5600 on a new build machine, whose layout inputs
differ from those of 6705dfd only in comments, rebuilt both levels from the committed files. The
rebuild came out with the figures of runs osc_degree-route-22 and pointsman_osc-route-26 at every
stage that the logs print (slack at both corners, overflow, cells, area and utilization).
``make signoff SIGNOFF_FLAGS=--record`` on it gave:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Partition, run osc_degree-signoff-23
     - Top, run pointsman_osc-signoff-17
   * - verdict
     - SIGNOFF PASS, 29 checks pass, lock included
     - SIGNOFF PASS, 30 checks pass, lock and levels included, run whole
   * - setup, hold
     - +0.307 ns, +0.085 ns
     - +0.086 ns, +0.041 ns
   * - recovery, removal
     - +1.837 ns, +0.109 ns
     - +0.226 ns, +0.289 ns
   * - power at peak, IR drop VDD / VSS
     - 81.98 mW, 0.092% / 0.066%
     - 500.8 mW, 0.52% / 0.41%
   * - coverage, lines / branches
     - 98.15% / 95.22%
     - 98.52% / 95.31%
   * - mutants, all / control
     - 86.7% (26 of 30) / 85% (17 of 20)
     - 90% (27 of 30) / 95% (19 of 20)
   * - gate-level runs, DRC, LVS
     - 24 of 24, clean, clean
     - 24 of 24, clean, clean

The sign-off figures of runs osc_degree-signoff-22 and pointsman_osc-signoff-16 were the same
(setup, hold, power, coverage and mutants alike), except that their clone marked the lock check not applicable.

``make signoff`` passed 25 of 25 steps with 3 listed misses (the overflow of both levels, and
the partition's again in the routed check's bad input). Flat timing passed 46 of 46 (setup
+0.054 ns, hold +0.068 ns), scan shift 8 of 8 chains at each level, the reset simulation 6 of 6,
the layout report at both levels (the top at 73.72%, the partition at 69.45%), TopMetal2 spacing
(4,896 shapes), the March test through the TAP, the hand-off checks, and every bad input failed
as it must.

``make reports`` on the build folder of that run wrote the electromigration, IR drop, scan
shift, memory BIST and clock arrival tables in ``runs/``, and the integration notes take their
tap currents, drops and clock arrivals from the same run. The clock arrival tables had been those
of an earlier layout (7,608 registers a partition). On these layouts the mean ``clk`` arrival at
the port registers is 2.760 ns at the slow corner (303 registers, the farthest 0.215 ns from the
mean), and the spread of ``clk`` over all leaves 1.057 ns, from top registers at 2.039 ns to the
``clk_axi`` registers at 3.097 ns; no limit applies to that spread.

Electromigration passes at both levels. The Metal1 segment of run pointsman_osc-route-24 that the
IR run's current file did not balance (1.040) does not come back on this layout; the top's worst
Metal1 segment reads 0.912 (a VSS pin segment at 3,895.3, 899.3), TopMetal2 0.869 (126.5 mA against 145.6 mA),
TopMetal1 0.761 and Metal5 0.772, and the partition's Metal1 0.752.

Mutant survivors
~~~~~~~~~~~~~~~~

The partition's draw (run osc_degree-signoff-23) leaves seven survivors, the top's (run
pointsman_osc-signoff-17) four; both draws pass their limits. On scratch copies of the RTL the
unit benches catch three of the partition's: bit 30 of the flush mask in ``hdlc_tx.sv`` line 477
(the far-end cut case of ``hdlc_tx_tb``), and the packing and abort terms of ``hdlc_destuffer.sv``
lines 109 and 86 (``hdlc_destuffer_tb``); the sign-off command's draw does not run these benches.
``s1_open`` stuck at 1 (``hdlc_tx.sv`` line 366) passes every transmit unit bench (64, 43, 38 and
17 passed) and a scratch case that flushes an engine holding only fill flags (40 draws): no test
catches it and it is not shown equivalent. The others are those of the earlier passes: ``in_close``
and the ring-full condition of the receive buffer, the read of TX_MARK_LO, ``switch_drop_q``,
``next_first`` in the host ingress and bit 16 of the loss-of-frame count. The README lists them.

CI (``.ci/run``, empty home) in clean clones: on commit 63f9b45, 23 steps passed, 0 failed, 6
listed misses, in 3,259 s; on commit 92d5600, 23 passed, 0 failed, 6 listed misses (the overflow
rows in the routed check and its bad input, and the line rate's receive, transmit and host-loop
rows), in 3,266 s, beside the sign-off run.

CI's ``make rate-short`` on commit 92d5600 reads transmit 0.3937 with 4-byte all-ones frames on
one channel's calendar, 0.4918 with random 4-byte frames and 0.5844 with 5-byte all-ones frames,
with all four degrees and the host running. ``make rate-short`` on commit b2463e4, before the
TX_FRAMES mend, wrote the same table, every point alike, so the mend leaves these rates as they
were. The README and the ``line_rate-transmit`` row had given the sweep's 0.4498 (run record
line-rate-4, on the RTL of release 1.2) as the top level's worst; they now give 0.3937.

Open
----

Fault 3 is mended except for long runs of contiguous calendar entries at 3 to 5 payload channels
(0.9945 to 0.9988, ``run_rate-block-calendars``), and the rate bench's short-frame and
random-length misses stand at every payload channel count. From 2 payload channels on the block
holds 20 SRAMs (listed). The global route overflow and the clock gating are listed misses with
their figures. Seven mutant survivors of the partition's draw and four of the top's have no
test that the sign-off draw runs (see Mutant survivors).
