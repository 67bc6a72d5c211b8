===========================
Pointsman-OSC design review
===========================

The plan was reviewed before any design work, and every finding came with a
concrete failing case. The first review gave R1 to R11. A second review of the
revised plan gave S1 to S6, the review of the transmit read-ahead and the lent
cells gave T1 to T5, and the review of the changes for one word per cycle at every
frame length gave L1 to L9, and the review of the 32-cell transmit pool and its
credits gave P1 to P7. The review of the release 2.0 switch schedule, which
received only the statement of work and the plan, gave D1 to D11. The fixes of R1
to L9 are part of the specification. The fixes of D1 to D11 are part of the
release 2.0 switch schedule, a plan that is not built.
Where a run is marked planned, it does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight payload channels of two degrees carrying 1,536-byte frames fill
       all 128 switch cells with open frames after about 2,100 cycles, so no
       frame can complete and every port stops.
     - high
     - The largest frame is limited and the queue manager reserves cells for
       its largest size at admission, or drops and counts the frame. S2 set the
       figures to 128 bytes and two cells.
     - ``test=switch``
   * - R2
     - A host flood of 64-byte frames to degree 1's section DCC parks every
       cell in that one queue, so frames between the other degrees are lost
       for about 0.37 s although their egresses are idle.
     - high
     - Every egress queue has a cell limit, small for the DCCs. A frame for a
       full queue is dropped and counted, and the host stream never waits for
       one queue.
     - ``test=switch``
   * - R3
     - Frames left open by loss of frame, by a calendar change or by a missing
       destination channel never end, so their cells never return.
     - high
     - ``hdlc_rx`` closes open frames as bad on loss of frame and on loss of the
       channel's last slot. Admission drops frames for a missing channel.
     - ``test=framing`` (loss of frame, slot removed mid-frame),
       ``test=leak`` (missing channel, cells return to 128)
   * - R4
     - Memory BIST started from the TAP during traffic breaks the SRAM enable
       rule, sends BIST data out as frames and leaves queue links pointing at
       overwritten cells.
     - high
     - The datapaths are held in reset during a test, with SLVERR on their
       registers. Both enables stay low for two cycles around each change of
       ``A_BIST_EN``, also on a TAP reset. ``A_CLK`` and ``A_BIST_CLK`` share
       one net.
     - ``test=tap_bist`` on the final netlist (the sign-off's gatesim), and
       timing through the BIST pins in mode ``mbist`` in the whole sign-off
       of both levels (osc_degree-signoff-5, pointsman_osc-signoff-2).
   * - R5
     - At power-up, releasing ``rst_axi_n`` first hangs, because its
       synchronizer waits for a clock that runs only once a reset is released.
     - high
     - Both resets are synchronized in the free-running ``clk`` domain. The
       divider runs on either release and starts and stops only in its low
       phase.
     - ``test=resets``, and ``make reset-x`` and ``make reset-x-netlist``
       (four-state, RTL and final netlists).
   * - R6
     - With east-west TopMetal2 and taps on the centre line, current along a
       partition's TopMetal1 pins is in neither level's IR run, so cells could
       see about 2.9% while each run passes.
     - high
     - A two-way TopMetal2 mesh. It cannot be built, and S6 replaces it.
     - The partition's IR run fed at the TopVia2 landings that the top's grid
       gives (osc_degree-signoff-5) and ``make check-em`` over both levels'
       current files, TopMetal1 included.
   * - R7
     - No cell can stand between the degree pins and the partitions, so a top
       register for a degree pin would sit 1.4 mm south and its wires would
       run 2.8 mm through the channels.
     - high
     - A strip along the north edge holds the port buffers. Degree words go
       from there straight to the partitions' port registers.
     - ``make check-floorplan``, and the degree ports' slow and fast timing in
       the top's whole sign-off (pointsman_osc-signoff-2).
   * - R8
     - A channel that owns the whole calendar drains random 64-byte frames
       faster than two transmit cells can be refilled, so frames stall or
       underrun.
     - medium
     - The switch sends only what the partition has room for, and a frame
       starts only when it cannot run out of data. S1 and S4 set the present
       form. Rings of up to four cells cover the refill loop of 128-byte
       frames. Where the pool leaves two cells a channel, the channel that
       owns most of the calendar borrows the spare cells, and from two payload
       channels up the reads run ahead into the next frame (see the
       specification, section Transmit).
     - ``test=txpool``, ``test=switch``, ``tb/unit/run_rate.sh``
   * - R9
     - At ``PAYLOAD_CHANNELS`` = 5, seven channels with five cells each need
       35 receive cells, and the SRAMs hold 32.
     - medium
     - Four cells per channel with the one in assembly (28 of 32), checked at
       elaboration.
     - ``tests/channels5.sh``
   * - R10
     - A 3.5 mm by 1.75 mm die leaves the top 1.87 mm², where its cells and
       SRAMs reach only 51% utilization.
     - medium
     - The die is derived from both utilizations.
     - ``make check-floorplan`` and ``make check-layout-report`` (placed and
       routed utilization against 62% and 64%).
   * - R11
     - In a plain column of three 256x32 macros the middle one's pins face
       another macro, so its read registers cannot sit at its pins and the
       0.45 ns read budget fails.
     - medium
     - ``u_rx_ram0`` faces north, a logic strip follows, ``u_rx_ram1`` faces
       south into it and ``u_tx_ram`` faces north.
     - ``make check-floorplan``, and the read paths' slack in the partition's
       whole sign-off (osc_degree-signoff-5).
   * - S1
     - Frames for a degree's slow DCCs can take every cell of its common
       16-cell transmit pool, so payload frames wait behind frames that drain
       at a few hundred kb/s.
     - high
     - The pool is split into one ring of ``TX_RING_CELLS`` cells per
       channel, two to four as the pool allows.
     - ``test=txpool``
   * - S2
     - With 256-byte frames, 29 open frames reserve 116 of 128 cells at
       ``PAYLOAD_CHANNELS`` = 5, so long frames are dropped at full rate
       although no egress is overloaded.
     - high
     - The largest frame is 128 bytes and two cells are reserved for each
       frame (58 of 128).
     - ``test=switch``, ``tests/channels5.sh``
   * - S3
     - The queue limit counted only complete frames, so open frames bound for
       one stalled queue (the host with ``host_out_tready`` low) could take the
       whole buffer.
     - high
     - The limit counts queued cells, cells reserved by open frames for the
       queue and the new reservation, updated in the cycle of the admission.
     - ``test=switch``
   * - S4
     - A free-cell count reported late by the partition lets the switch send a
       65-byte frame and then a 64-byte frame into a pool without room for
       both.
     - high
     - The switch keeps as many credits per channel as the ring has cells,
       spends one as a cell starts and regains one with each release pulse.
     - ``test=txpool``
   * - S5
     - Asserting one reset asynchronously can corrupt the other domain, which
       keeps running across the synchronous ``clk``/``clk_axi`` crossing.
     - high
     - Every reset is synchronized on assertion and release in the ``clk``
       domain. The receiving side is blocked one cycle before the sending side
       is reset, and an accepted access completes with SLVERR.
     - ``test=resets``, and ``make reset-x`` and ``make reset-x-netlist``.
   * - S6
     - The two supply rails cannot both form a two-way mesh on TopMetal2, so
       the R6 fix is impossible and the partitions' TopMetal1 through-current
       again falls between the two levels' IR runs.
     - high
     - TopMetal2 carries north-south straps only. The partitions' TopMetal1
       straps run east-west and join across the channels. A flat IR run with
       the five taps per rail as its only sources checks the 2% limit.
     - The top's IR run with the five taps per rail as its only sources, the
       partition's fed at its landings, and ``make check-em``. A single flat
       IR run of both levels together is not built: the two runs' drops are
       added instead (see the README).

A review of the transmit change that lent the spare pool cells to the payload
channel owning most of the calendar gave T1 to T5. The fixes are part of the
specification's Transmit section, and the runs are ``tb/unit/run_rate.sh`` at
``PAYLOAD_CHANNELS`` = 1 to 5, whose figures are the worst channel's data words
per payload slot.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At ``PAYLOAD_CHANNELS`` = 5 an idle channel that had borrowed the spare
       cells loses all of its calendar entries to another channel. Its ring is
       empty, so no release pulse can be withheld, and the switch keeps four
       credits for the closed channel. The new owner never borrows (0.8944
       with 64-byte random frames), and the reverse case stays on two cells
       (0.8948 at 64 bytes, 0.7792 at 128 bytes).
     - high
     - The spare cells are a shared overflow under spare credits in the switch.
       A channel takes one only when its own credits are spent, and its next
       release returns it, so an idle channel holds none. The partition places
       a cell in any free pool cell and has no owner to take back. Now 1.0000
       at 64 and 128 bytes, with every credit back on the old channel.
     - ``move-random`` and ``move-random-128`` at 2 to 5
   * - T2
     - An idle owner drops to 24 entries, sends one frame, withholds one pulse
       and then regains all 64 entries. Nothing is lent back, so it stays on
       three credits (0.9925 with 128-byte random frames).
     - medium
     - No take-back exists after the T1 fix. Now 1.0000, and the channel ends
       with its own credits and no spare.
     - ``regain-random-128`` at 2 to 5
   * - T3
     - Two-cell rings do not carry two-cell frames on a channel that does not
       borrow, because the next frame waits for its second cell. With 128-byte
       random frames the 32/32 calendar gives 0.8888 at 4 and 0.8885 at 5,
       the 31-entry channel of 31/33 gives 0.911, and five equal shares give
       0.9777 at 5.
     - medium
     - Every payload channel can take a spare. At 4 each may hold two of the
       four spares. At 5 each may hold one of the two while two or more
       payload channels are open, and two while only one is. Now 1.0000 in
       each case. A 48/16 calendar still underruns at the first frame of the
       48-entry channel at 2 to 5, with the earlier buffer too, and is a
       listed miss.
     - ``split32-random-128``, ``split31-random-128``,
       ``equal-random-128`` and ``single-random-128`` at 4 and 5;
       ``split48-random-128`` is the miss
   * - T4
     - Three-cell rings (``PAYLOAD_CHANNELS`` = 3) do not cover two-cell frames
       at a full calendar (0.9884 with 128-byte random frames).
     - low
     - The one spare cell at 3 is shared like those at 4 and 5, so the channel
       owning the calendar gets a four-cell ring. Now 1.0000.
     - ``single-random-128`` at 3
   * - T5
     - The switch started cells to a degree a fixed 32 cycles apart whatever
       their length. One channel owning the calendar at ``PAYLOAD_CHANNELS`` =
       1 then sent 0.570 data words per payload slot with random 65-byte
       frames and 0.164 with 4-byte frames.
     - medium
     - Cell starts are paced by length, two cycles a beat with an allowance of
       6 cycles, so the transmit SRAM's writes still average half of its port.
       The specification gives the frame lengths that reach one data word per
       payload slot. Random two-cell frames of 65 to 89 bytes are still short
       of it (0.890 at 65 bytes), because of the partition's read-ahead and
       ring depth. Frames of 9 bytes or fewer are limited by the 8-cycle
       decision slot.
     - ``tb/unit/run_rate.sh 1 -- +bytes=N`` for N from 4 to 128, and K6 of
       ``tb/unit/run_switch.sh``.

A review of the changes for one word per cycle at every frame length gave L1 to
L9. It received only the statement of work and the changed specification. The
runs are ``tb/unit/run_rate.sh`` at ``PAYLOAD_CHANNELS`` = 1 to 5 and the
testbench's line rate runs, whose figures are the worst channel's data words per
payload slot.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The fifth ring cell exists only at ``PAYLOAD_CHANNELS`` = 1. At 2 to 5 a
       channel that owns the calendar holds at most four cells, so the two-cell
       frames that missed with four cells at 1 still miss there: 0.9759 with
       random 75-byte frames and 0.9880 with all-ones 66-byte frames.
     - high
     - None built. Rings of two cells for the data communications channels, with
       the cells that this frees lent to the payload channels, would cover 2 to
       4, but they need separate ring sizes and credits for the two kinds of
       channel in the package, the switch egress and the rate bench's switch
       model. Listed miss.
     - ``single-random-75`` and ``single-ones-66`` of ``tb/unit/run_rate.sh`` at 2 to 5 (fail, listed)
   * - L2
     - Reads run on into the next frame as soon as the current one's last beat is
       read, so the next frame's first beat could wait in the prefetch before its
       second cell has begun, and a shared flag would then start it early. With
       data communications cells taking the switch's next decisions, the second
       cell comes late and the frame underruns.
     - high
     - None needed in the RTL: the buffer reads a frame's first beat only once the
       frame meets the start rule, so a beat in the prefetch always belongs to a
       frame that may start. The specification now says so.
     - ``dcc-random-128`` at 1 to 5: data communications cells between the two cells of payload frames, no underrun and no TX_FLUSHED
   * - L3
     - The read deadline from a channel's share of the calendar assumes its
       entries are spread evenly. With five channels owning 3, 17, 26, 9 and 9
       contiguous entries, the 9-entry channel gets 22 cycles with two beats
       reserved but runs dry in three slots, and underruns every calendar
       round.
     - high
     - Deadlines from the next 16 entries of the active calendar at the framer's
       position, and a start deadline between frames. The 61/3 and 59/5 calendars
       read 1.0000 at 2 and 4, and the five-way calendar no longer underruns
       (0.8743). Contiguous calendars drawn from seeds 1 and 2 still underrun at
       2, and at 3 with seed 1, because a channel that owns a long run cannot fill
       its prefetch while reads take every other cycle. Listed miss.
     - ``block*`` runs of ``tb/unit/run_rate.sh`` at 2 to 5
   * - L4
     - The slot of a channel's ring was fixed to pool cell *c* x
       ``TX_RING_CELLS`` + *k* with pointers that wrap at the depth, while a
       channel may hold ``TX_CREDIT_LIMIT`` cells. At 4 a pointer that wraps at 2
       would overwrite a slot whose cell is unread.
     - medium
     - The plan's text was wrong, not the RTL: slots wrap at ``TX_CREDIT_LIMIT``
       and each cell goes to the lowest free cell of the pool. The specification
       now says so.
     - ``single-random-128`` and ``move-random-128`` at 3 and 4, in which a channel holds spare cells and every frame is checked whole
   * - L5
     - A flush right after a shared flag, with part of the next frame's first
       octet already sent, could leave fewer than 16 ones before the next flag,
       so the far end sees a short bad frame instead of an abort.
     - medium
     - None needed: the engine overwrites every bit of the cut frame that it holds
       and sends an abort of at least 16 ones. A directed case cuts the slots one
       slot before, at and one slot after the shared flag at all 16 bit phases
       (108 trials), and it fails when the flush leaves the cut frame's bits in
       the accumulator.
     - ``tb/unit/run_tx.sh`` (``hdlc_tx_tb``)
   * - L6
     - The short-frame figures mixed the line's word rate with the testbench's, left
       out that a degree ingress is promised only one window in 16, and ignored
       the host's share of the queue manager's requests: with the host looping
       64-byte frames receive holds line rate only from 13 bytes.
     - medium
     - The specification gives both word rates, the ingress and host limits and
       the 13-byte figure.
     - ``tests/line_rate.sh`` receive steps of 4 to 16 bytes
   * - L7
     - The short-frame statement blamed only the switch. A one-beat cell is
       refilled about 25 cycles after it is read, so 4-byte frames need about six
       credits, and five credits allow about 0.80 of line rate whatever the switch
       does. One request for admission and the final cell of a one-cell frame
       would also make the second request path unnecessary.
     - medium
     - The specification states the credit loop and the merged request. Neither
       the schedule nor a deeper ring for short frames is built, because the top's
       outline cannot hold the schedule. Listed miss.
     - ``tb/unit/run_rate.sh 1 -- +bytes=N`` for N from 4 to 10 (fail, listed)
   * - L8
     - The rate tables and their text still gave the figures from before the
       change (the four-cell ring, the 48/16 underrun), so the requirement was
       either still failing or unverified.
     - medium
     - The tables were measured again on the changed RTL, and every remaining miss
       is listed with its cause.
     - ``tb/unit/run_rate.sh 1 2 3 4 5`` and the per-length runs at 1, commit ca7cae1
   * - L9
     - A channel with no calendar entries has no deadline, and 0 would put it
       first while counts are stale after a commit.
     - low
     - None needed: a channel without a transmit slot asks for no reads. Every
       rate run fails if a channel is read while the active calendar gives it no
       entry.
     - ``drop-random`` at 2 to 5: a channel loses its last entry with a second cell in flight
   * - D1
     - A two-cell frame waited 27 cycles of pacing between its cells on top of the
       22-cycle credit loop, so at equal shares of four channels with 65-byte
       frames the next frame was ready 49 cycles after a release, where the line
       had 22 to 36 cycles left. Avoiding idle slots needed 4 cells a channel, 20
       against a pool of 16.
     - high
     - Pacing by the debt plus the cell's beats (at most 28), so a one-beat second
       cell follows the first at once and a 16-beat one 20 cycles after its
       start. Credits are taken cell by cell, a channel's next frame gets its
       first cell as soon as one of its cells is released, and the loop is 19
       cycles. Equal shares of four channels then need 3 cells each, which the
       spares cover.
     - ``tb/unit/run_rate.sh`` equal-share runs at 65 bytes, ``make rate-sweep``
       (planned with the release 2.0 RTL)
   * - D2
     - After a 16-beat cell to a degree nothing else started for 27 cycles (59
       after a two-cell frame), so a 48/16 calendar with 4-byte frames on one
       channel and 128-byte frames on the other left the short-frame channel 11
       idle cycles a long frame.
     - high
     - The same pacing rule: a one-beat cell of another channel may start as
       soon as the 16-beat cell has been sent, and the write queue still holds at
       most 14 beats.
     - mixed-length rate run of ``tb/unit/run_rate.sh`` (planned)
   * - D3
     - Channels, the slow data communications channels too, could take cells up
       to the channel limit, so two backlogged DCCs held 14 cells and the payload
       channel ran at 41% of its slots, and a channel that opened over a full
       count blocked every channel.
     - high
     - A data communications channel holds at most 2 cells. Each open payload
       channel has 2 cells of its own, the rest are spares that only a payload
       channel with its own cells in use may take, returned at its next release,
       and a cell starts only while the pool holds it.
     - ``dcc-random-128`` beside payload frames in ``tb/unit/run_rate.sh``,
       ``test=flood``
   * - D4
     - At ``PAYLOAD_CHANNELS`` = 5 with one channel owning 60 entries and four
       with 1 each, reserves of 2 cells for every open channel left the large
       channel 4 cells, and at a 22-cycle loop it needed 5 (0.87 of its slots).
     - high
     - Own cells of 2 with the rest spare, and a loop of 19 cycles, so the large
       channel needs 4 and takes both spares. The table of transmit cells has
       this calendar at 3, 4 and 5 channels.
     - one-large calendar in ``tb/unit/run_rate.sh`` (planned)
   * - D5
     - A bank's round robin over ten clients with four-word windows let a degree
       ingress wait 33 cycles, 7 frames of 4 bytes against a receive ring of 4
       cells, and made the credit loop about 47 cycles.
     - high
     - Bursts of at most two words and a priority for degree ingresses, then
       degree egresses, then the host ports: waits of at most 8 and 16 cycles.
       The egress stages the next channel's head cell, so the bank read is outside
       the loop.
     - ``tests/line_rate.sh`` receive steps at 4 to 16 bytes (planned with the
       release 2.0 RTL)
   * - D6
     - Two admissions in one cycle to different queues both saw 2 unreserved
       cells and reserved 4.
     - high
     - The second request is decided on every count that the first leaves. The
       interface already gave that order.
     - switch unit bench (``tb/unit/run_switch.sh``), planned two-admission case
   * - D7
     - The host frame-start rule, read literally, also held back a frame's later
       beats, so 64-byte frames took 19 cycles for 16 beats, and the admission
       text still said that ``host_in_tready`` falls only for want of a
       reservation.
     - medium
     - Only a beat that starts a frame waits, until 4 cycles after the first beat
       of the frame before, and the admission text names the rule. The host
       carries 32 bits a cycle from 13 bytes and one frame every 4 cycles below.
     - host loop of ``tests/line_rate.sh`` at every length (planned)
   * - D8
     - The sizes table still gave the first estimates (0.76 x 1.38 mm and 3.4 x
       1.7 mm) and left the lent cells out of the reservation.
     - medium
     - The table gives the release 1.2 outlines and 66 of 128 cells, and the
       release 2.0 figures follow its first synthesis.
     - none needed
   * - D9
     - The die-size method added the channels outside the top's 64%, which gives
       59.9% by the specification's own definition, and named a tolerance that
       was stated nowhere.
     - medium
     - The channels, the north strip and the keep-outs lie in the area that 64%
       leaves free, scan twins are counted at both levels, and the floorplan
       check's one point is stated. The column and band are judged by the top's
       global route.
     - ``make check-floorplan`` and the top's global route (planned on the
       release 2.0 outlines)
   * - D10
     - Two 16-beat cells at the least spacing leave 10 beats in the write queue,
       not the 8 given.
     - low
     - Under the new pacing rule the bound is 14 beats, derived in the text.
     - write-queue assertion in the transmit benches
   * - D11
     - A cell freed and an admission to the same queue in one cycle had no
       stated outcome.
     - low
     - None needed: the interface's Simultaneous requests gives it (the release
       counts first), and a pop changes no count until its cell is freed.
     - ``tb/unit/run_switch.sh``

A review of the transmit pool of 32 cells in two SRAMs from 2 payload channels
on, with credits granted by calendar share, lent data communications cells and
the egress sending a frame's second cell first, gave P1 to P7. It received only
the statement of work and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At 2 to 5 payload channels, the planned 4 included, the block holds 20
       SRAMs and two transmit SRAMs a partition, against the statement of
       work's 16 and one. The partition's column has no place for
       ``u_tx_ram1``, a second logic strip would make it 715 um tall, and its
       49,489 um2 would put the partition at about 66.5% at the floorplan.
     - high
     - None built. A pool of 16 cells in the one SRAM read 0.9966 with two-cell
       frames on five channels and 0.7980 on the 3/17/26/9/9 calendar, and a
       pool of smaller blocks in 256 words needs a new cell format in the
       partition and the switch. The layout is made at 1, and the miss is
       listed as ``tx-sram-count-payload-channels``.
     - ``tests/backlog.sh 5``, ``tb/unit/run_rate.sh 5`` (with 16 cells, listed)
   * - P2
     - A commit closes a 3-entry payload channel after the switch has sent a
       frame's first cell and while its second waits for a credit. If the
       switch waited for a credit that never comes, the second-cell priority
       would stop the degree's egress, and on reopening the tail cell would
       go out as a frame.
     - high
     - None needed in the RTL: the switch sends the rest of a started frame of
       a closed channel without a credit, and the partition drops it and
       counts the frame in TX_FLUSHED. The interface now says so. A copy whose
       switch waited for a credit failed the run (a tail cell sent as a frame).
     - ``reopen`` of ``tb/unit/run_rate.sh`` at 2 to 5
   * - P3
     - Commits on consecutive frames cut four idle channels from their full
       shares to one entry each. Their credits stay, so at 5 payload channels
       they and the data communications channels hold all 32 cells, and the
       fifth channel with 60 entries gets none (0.0000).
     - high
     - At a commit that leaves a payload channel more cells than its new
       share, the partition takes back its unused credits, the switch drops
       them as at a close, and the cells are freed 17 cycles later. A reserve
       of 2 cells is kept for every payload channel. The last channel then
       holds its 8 cells and reads 1.0000 at 2 to 5.
     - ``shrink`` runs of ``tb/unit/run_rate.sh`` at 2 to 5, with busy and idle data communications channels
   * - P4
     - A 2-cell channel beside a large one, such as the 5/5/5/5/44 calendar at
       5 payload channels, can find its next frame's second cell behind other
       channels' cells and miss the shared flag.
     - medium
     - None built. The review's case reads 1.0000, but the contiguous
       5/5/5/5/44 calendar with random 84-byte frames reads 0.9988 on a
       5-entry channel. Three cells from 4 entries mended it and made 6 other
       random contiguous calendars worse, so it was not kept. Listed under
       ``run_rate-block-calendars``.
     - ``block44-random-84`` of ``tb/unit/run_rate.sh`` at 5 (fails, listed)
   * - P5
     - The switch's start pacing limits random frames of 25 and 65 to 73 bytes
       from one channel at every payload channel count, not only at 1: a random
       65-byte frame takes about 37 line cycles and the next frame's cells start
       40 cycles after its first.
     - medium
     - None built. The figures at 2 to 5 are measured and listed with those at
       1 (``run_rate-random-frame-length``): 0.9157 at 65 bytes, 0.9289 at 66,
       0.9679 at 69, 0.9985 at 73 and 0.9756 at 25.
     - the rate bench's single calendar with random data at 2 to 5 (fail, listed)
   * - P6
     - ``u_tx_ram1``'s fail flag is ORed into ``u_tx_ram``'s, so a compare of
       ``u_tx_ram1`` that was never joined would pass every fault-free March
       test, and a fault there reads as a fault of ``u_tx_ram``.
     - low
     - None built. The specification gives one flag for both SRAMs. A copy
       with one stuck bit in ``u_tx_ram1`` alone failed the March test at 2
       payload channels, but no committed run injects it, and the top-level
       bench's fault selection by name does not single it out (a known
       weakness).
     - none committed
   * - P7
     - The text still gave the partition's units a pool of 16 cells and the
       credit limit of short frames at 2 to 5 as four credits.
     - low
     - Corrected in the specification.
     - none needed
