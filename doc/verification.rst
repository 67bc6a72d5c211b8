===============================
Pointsman-OSC verification plan
===============================

The design is checked by a self-checking testbench of the top level,
``pointsman_osc``, written from the specification and the interface document
apart from the RTL. Its scoreboard compares every frame,
line word, counter and register read with a reference model. Unless a run
says otherwise, the bench drives every degree at one word per cycle, which is
harder than the line. You select a run with ``test=NAME``, and every run
reports its progress as it goes and ends with a pass or fail line.


Bench runs
==========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``test=workload``
     - The peak workload of the specification, section Routing and power. Every
       channel carries back-to-back 64-byte all-ones frames both ways, the DCCs
       included. Once the lines have run for 400 cycles, the host puts four more
       frames into every payload queue and three into every DCC, so that frames
       wait for every transmit channel while the lines bring more at the rate
       that the transmit lines take them. The host then loops 64-byte frames at
       full rate, and after 2,000 more cycles a peak window of four rows (8,640
       cycles) opens, and the run prints its bounds as ``peak_start_ns`` and
       ``peak_end_ns``. The power and IR runs of both levels take the switching
       activity of this window alone. The run fails when the window is not at
       peak: a line misses a word in either direction, a payload transmit slot
       has no frame waiting, a DCC runs out of frames in either direction, the
       host ingress falls more than one frame and 3 beats short of a beat a
       cycle, or the host egress falls more than 2 frames behind the ingress.
       Over the window it also measures the data words per payload slot of every
       payload channel on both lines of every degree (see Line rate) and prints
       the worst as ``line_words_per_cycle``, which must be 1.0. A frame that is
       not delivered, or any drop counter that moves, makes the figure 0.0. The
       DCC frames are still on the line when the run ends, so for them only the
       drop counters are checked. ``+peak_fault=line``, ``dcc``, ``host_in``,
       ``host_out`` or ``payload`` takes the window off its peak, and the run
       must then fail.
   * - ``test=framing``
     - Frame hunt at all 16 bit offsets, entry into and loss of frame, the
       scrambler, the fixed overhead bytes, B1 and B2 with injected errors, the
       DCC bytes, and the frame mark and both stamps. The marked degree sees
       ``tx_ready`` low once every 33 cycles, so a word held in the output
       stage must not move the transmit stamp, which is read back long after
       the marked frame. Payload channel 2 owns a single receive calendar
       entry on two degrees (entry 63 on degree 3, entry 40 on degree 4), and
       RX_FRAMES must count the frame sent to it on degree 4.
   * - ``test=hdlc``
     - Stuffing and destuffing with every ones run across word boundaries,
       frames of 4 and 128 octets, runts, oversize frames cut at the 129th
       octet, partial octets, FCS errors, aborts, one flag closing a frame and
       opening the next, and the receive ring drop. Gaps in ``rx_valid`` (one
       cycle in ten) on degree 1 and in ``tx_ready`` on degree 2. Frames of 80
       to 128 octets that fail their FCS or are aborted after octet 70 have
       already sent a cell to the switch, so they must end with an error cell
       and be counted in DROP_BAD. Degree 1 then receives 16 aborts, each
       ended by a zero on a different bit of a payload word and followed by a
       whole frame with no opening flag, of which nothing may be counted, and
       a line DCC frame with 3 bits after its FCS, which RX_BAD must count.
       Channel 2 of degree 1 also receives runs of 40 bad frames of 1 data
       bit, of 1 to 4 bits and of 1 to 8 bits, and 16 frames of the 6 bits
       011111, one flag apart and each run followed by a good frame, and
       RX_BAD[2] must count every one. B1_ERRORS and B2_ERRORS of degree 1
       must read 0 after the gaps in its receive line. At the end, channel 2
       of every degree loses its last receive slot by a committed calendar
       while a frame of 1, 6, 8 or 13 data bits is open on it. RX_BAD[2] of
       each degree must move by exactly 1 and no other RX_BAD may move.
   * - ``test=switch``
     - The forwarding table, ``host_in_tdest`` and ``host_out_tid``, each
       admission rule and its counter, reservations with 128-byte frames
       interleaved on every channel of two degrees and the host (R1, S2), a
       host flood of degree 1's section DCC while degree 3 sends line-rate
       payload to degree 4 (R2), ``host_out_tready`` held low for 10 us with
       frames open to the host (S3), and the same-cycle rules of the interface
       document. It asserts that the free list is never empty while every
       egress queue is empty, that every drop is counted, and that no flow
       whose egress has room loses a frame.
   * - ``test=leak``
     - Frames open on every channel of one degree, then loss of frame, a
       calendar entry removed mid-frame in each direction, and host frames to a
       missing channel. FREE_CELLS must return to 128 when traffic drains, and
       every channel must then carry frames again.
   * - ``test=txpool``
     - One channel owning the whole calendar with random 8-, 40-, 64- and
       128-byte frames to degrees 1 and 4 (R8), DCC frames queued beside
       line-rate payload (S1), and a 65-byte frame followed by a 64-byte frame
       (S4). It counts flag words between frames and requires that no frame is
       aborted and no ring is overrun.
   * - ``test=resets``
     - Each reset alone and all together, at their minimum lengths, in
       mid-traffic, from a random start state and at each cycle of a transfer
       between ``clk`` and ``clk_axi``. An access in the first cycle after each
       reset ends. The shortest high and low times measured on
       ``clk_axi_out``. Then 29 core resets in a row, in which the last word
       of a frame pattern reaches all four receive lines from 4 cycles before
       to 24 cycles after the release of ``rst_n``. Every degree must report
       the same bit offset each time, none may find a pattern that ended
       before the release, and all must find one that ends 24 cycles after
       it, so a degree that takes a word in reset or leaves reset early is
       found. Last, each reset alone at its minimum length is released and
       the bench counts the cycles until its ports work again: 13 for
       ``tx_valid`` of every degree and 11 for ``host_in_tready`` after
       ``rst_n``, 8 for the AXI4-Lite ready signals after ``rst_axi_n``, and
       the first ``tck`` edge for the TAP after ``trst_n``. A partition whose
       synchronizer releases a cycle early fails here.
   * - ``test=regs``
     - Every register's reset value and access type, counter clear against an
       increment, W1C against a set, calendar commits during traffic,
       MARK_REQ, read and write waiting together, DECERR, and SLVERR in reset,
       in BIST and on a partition time-out.
   * - ``test=tap_bist``
     - IDCODE, BYPASS and the instruction register, then memory BIST started
       from the TAP in mid-frame and stopped by a TAP reset. The scoreboard
       accepts nothing but flags during a test and no stale frame after it.
       Every degree must hold ``tx_valid`` low for the same time, between
       5,120 and 5,220 cycles: March C- takes 10 accesses for each of the 256
       words, for the all-zeros background and for its complement, and entry
       and exit take at most 100 cycles. The run ends with the memory BIST
       fault report. It prints the flag of every SRAM after a fault-free test,
       then places a stuck-at bit in one SRAM at a time (three of degree 1,
       one of degree 3 and two of the switch, both polarities) and requires
       exactly that SRAM's flag, read through the TAP and through BIST_FAIL.
       Last, a stuck-at bit in all 16 SRAMs at once must raise every flag.
       Throughout every run the SRAM models check the datasheet rule that
       both memory enables are low in the cycle before and after each change
       of ``A_BIST_EN``.
   * - ``test=dcc``
     - Both DCC channels of every degree in both directions: from the host a
       5-byte frame on the section DCC and a 5-byte and a 6-byte frame on the
       line DCC, and the same from every line to the host, except that degree
       4 receives only the line DCC frames. Its second frame then waits alone
       in the receive ring after a cell of the same channel, so the channel
       rotation must still send it. Every frame must arrive whole, and
       RX_FRAMES, RX_BAD, RX_DROPS, TX_FRAMES and TX_FLUSHED of both channels
       must agree with what the bench saw. Each
       DCC queue is then sent eight one-cell frames more than its ring holds,
       and its QUEUE_COUNT must show that the switch keeps them until credits
       return. The first of these on the line DCC is the third cell through
       that ring, and it must arrive. One frame on every line has a corrupted
       B1 and one to four corrupted B2 bytes at columns that differ between
       degrees, and B1_ERRORS, B2_ERRORS and the interrupt bits must count
       them exactly.
       A write to another register must leave each counter alone, and a
       write to the counter itself must clear it.

       The same simulation then resets the block and runs a second part.
       Payload channel 2 of degrees 2 and 4 owns every transmit entry and
       carries 128-byte frames. Its entries are removed while a frame is on the
       line, and restored one line frame later. The frame cut by the change
       must never be counted in TX_FRAMES, and every frame fed to the channel
       must be sent whole, counted in TX_FLUSHED or counted in
       DROP_EGRESS_CLOSED. After the slots return the channel must carry
       exactly one abort and then flags, with no octet of the flushed frame,
       and then new frames, more than its ring holds. At the same time the
       host sends all-ones frames to both DCC channels of every degree. Frames
       of 1 to 3 octets must be counted in DROP_BAD, and every other frame must
       be seen on the line exactly once with a good FCS. The default list gives each
       channel one or two lengths from 4 to 16 octets (degree 4's section DCC
       gets 5). With ``+long`` every channel gets every length from 4 to 8,
       each section DCC a 12-octet frame as well, and each line DCC frames of
       16, 33 and 64 octets, which takes about 36 line frames. Degree 3 also
       receives a 66-octet frame on its line DCC, which must reach the host
       whole and be the one frame in RX_FRAMES[1]. At 66 octets the first cell
       is queued a DCC byte before the second, which a 65-octet frame would
       not give. The frame takes about eight line frames and makes this part
       end about three line frames later. ``tb/run_bench.sh`` also runs the
       test at seeds 1, 5, 7 and 11 (``dcc_seed1`` to ``dcc_seed11``), whose
       cuts find the closing flag of the frame before the cut still inside
       the transmit engine.
   * - ``test=flood``
     - Single-cell frames of 4 to 64 bytes back to back on the payload channel
       of every line and from the host for 8,000 cycles, far more than the
       egress can send, with degrees 1 and 2 forwarded to the host. Every
       frame that arrives must be whole and in order, every frame sent must
       arrive or be counted once in RX_DROPS or a switch drop counter, RX_BAD
       and TX_FLUSHED must stay 0, and every cell must come back. Once the
       switch has drained, three lines bring 64-byte frames at once for the
       three channels of degree 3: degrees 1 and 2 six each for its section
       and line DCC, degree 4 one for its payload channel. Round robin at the
       egress puts the payload frame on the line within 320 cycles, while an
       egress that favoured the DCC channels would first send the ten cells
       that they hold credits for (about 490 cycles). This check is kept out
       of ``test=workload`` so that the workload stays the specification's
       peak workload.
   * - ``test=dcc_long``
     - Two-cell frames on the line DCC of every degree: 68 and 65 octets that
       must arrive whole, 66 octets with an FCS error and 100 octets aborted
       after octet 75, which have sent their first cell and must end with an
       error cell, be counted in RX_BAD and DROP_BAD and never reach the host.
       On three degrees a 5-octet frame goes first, so that a two-cell frame
       follows a good one and the two error cells take ring slots of both
       parities. Note that the receive engine holds back four octets for the
       FCS, so a frame sends its first cell only once its 69th octet has
       arrived.
       Section DCC frames aborted after 2, 3 and 4 octets, each followed by a
       good frame, while the other bytes of row 2 beside D1 to D3 carry all
       ones, which the section DCC must not take. Ahead of these, both DCCs
       receive frames cut after a few data bits: aborted after 0 to 8, 16 and
       24 bits, a single one followed by the abort, and closed by a flag after
       1 to 7 bits. The data of a cut frame ends with a zero, so that no data
       bit joins the abort. Every kind goes to the section DCC of one degree
       and to the line DCC of the next. RX_BAD must count every one of them
       except the abort directly after the flag and the single one, whose
       bits all belong to the abort, so no frame is open. Degree 1 sends two section DCC frames and a 66-octet line
       DCC frame from the host while its ``tx_ready`` is low in about one
       cycle in eight, so that the transmit engine holds its bits for
       varying times between DCC bytes. The run takes about twelve line frames.
   * - ``test=host_cells``
     - Channel 2 owns both calendars of every degree and is forwarded to
       channel 2 of the next degree. QUEUE_LIMIT[28] is 255 and
       ``host_out_tready`` is held low. The host sends 80 frames of 65 to 128
       bytes to itself with ``host_in_tvalid`` high in every cycle, so that
       about 64 of them fill the buffer (FREE_CELLS must reach 0) and the rest
       wait at ``host_in``. Two to five degree frames of 4 to 128 bytes then
       meet the full buffer, ``host_out_tready`` rises 100 to 600 cycles
       later, and four more degree frames follow. Because the host ingress
       never drops a frame for lack of cells, all 80 host frames must arrive in
       order, HOST_IN_FRAMES and HOST_OUT_FRAMES must read 80, and
       DROP_NO_CELLS must equal the number of degree frames that were lost,
       with no other drop counted. The seed draws the lengths, the degrees and
       the delay.
   * - ``test=bist_reset``
     - Every degree gets IRQ_ENABLE 0xFF, channel 2 on both calendars, a
       forwarding entry to channel 2 of the next degree and a queue limit of 9
       to 31 for that channel. One frame passes on channel 2 of every degree,
       so that RX_FRAMES[2] and TX_FRAMES[2] read 1, and a memory test is
       started from the TAP while a second frame is on its way. Once STATUS
       shows the test done, every partition register must read its reset
       value (IRQ_ENABLE, IRQ_STATUS, DEG_CTRL, CAL_CTRL, the error counters,
       the mark times, the five counters of every channel and all 64 entries of
       both calendars), and so must every switch register (FREE_CELLS, the
       drop and frame counters, QUEUE_LIMIT, QUEUE_COUNT and FWD). The
       registers that line events can set are read first, before the framers
       are back in frame, and the in-frame bit of IRQ_STATUS is not judged,
       because the framer may regain frame during the reads. The active
       calendars cannot be read, so once the degrees are back in frame the
       bench lines carry a frame on channel 2 of every degree and the host
       sends one to channel 2 of every degree. RX_FRAMES[2] and TX_FRAMES[2]
       must stay 0, and DROP_EGRESS_CLOSED must count the four host frames.
   * - ``test=host_ingress``
     - The host sends 60 frames of each of twelve lengths to port 7, which
       has no route, with ``host_in_tvalid`` high in every cycle, so that every
       frame is taken and dropped and nothing behind the ingress holds it. The
       lengths are 13, 17 to 21, 24 and 128 bytes, and one drawn by the seed
       from each of 14 to 16, 22 to 32, 33 to 64 and 65 to 127. Counted from
       the first to the last beat taken, ``host_in`` must take exactly one beat
       a cycle at every length, as the interface document promises from 13
       bytes (section Host streams). Every frame must be counted in
       DROP_NO_ROUTE and HOST_IN_FRAMES. The run prints a ``HOST_INGRESS``
       line for each length and the worst as ``host_in_beats_per_cycle``.
   * - ``test=calendar_cut``
     - Degree 2 gives every transmit calendar entry to its payload channels
       in turn, and the host keeps frames of 4 to 30 bytes waiting for each of
       them (queue limit 8). Four times, with the
       transmit line in rows 2 to 6, the bench commits a transmit calendar
       without payload entries, and 500 to 3,000 cycles after that change lands
       it commits the full calendar again. The far end decodes each payload
       channel as one bit stream across the cuts. TX_FRAMES of every channel
       must equal the frames that arrived whole, a cut may leave at most one
       abort on a channel and no other bad frame, and every frame fed must be
       counted once in TX_FRAMES, TX_FLUSHED, DROP_QUEUE_LIMIT or
       DROP_EGRESS_CLOSED. ``+cuts=N`` sets the number of cuts, and
       ``tb/run_bench.sh`` runs 12, because only about one cut in four to
       one in ten finds a counted frame's FCS still inside the transmit
       engine behind the next frame's first pair. The host ingress takes
       about one short frame in 8 cycles, which keeps frames waiting for one
       degree's line but not for two. The run takes about 500,000 cycles.

After every reset and every memory test the bench also checks that the four
degrees start transmitting in the same cycle, because they share one reset
register and one BIST hold.

Every run starts with ``rst_n``, ``rst_axi_n`` and ``trst_n`` high and drives
them low a quarter ``clk`` period later, before the first ``clk`` edge, as
power-on reset does on the board. The asynchronous resets of the gate-level
models then see a falling edge, which a pin held low from time 0 never gives
them. Until the first core reset is inside (six ``clk`` edges with ``rst_n``
low), the outputs show the start state, so the bench takes no host output
beat or transmit line word and measures no ``clk_axi_out`` pulse before then.


Line rate
=========

The statement of work requires one word per cycle in each direction at every
``PAYLOAD_CHANNELS``, and the specification counts it in data words per payload
slot (section Cells, Transmit). The bench decodes every payload channel of both
lines of each degree bit by bit, in the order of the active calendar. A payload
slot is a data word when at least one of its 16 bits belongs to the data or FCS
of a frame, stuffed zeros included, or to the flag that closes a frame. A flag
that closes no frame and the bits of an aborted frame make no data word.
Whether a run of bits was a frame is known only at the flag that ends it, so
each slot waits for that flag, and the figures are read once the lines have
drained.

A flag that follows the closing flag of a frame takes half a slot and shares
that slot with frame bits, so the slot rule cannot see it. ``test=workload``
therefore counts such flags on every transmit channel while frames wait, allows
one per channel for the frame that the window cuts, and takes half a data word
off the channel for each other one, as the transmit rate bench does. An engine
that closed every even frame with two flags reads 0.9881 there.

A channel's figure is its data words divided by its slots in the window. A
window that cuts a frame therefore counts exactly the slots of that frame that
lie inside it, and no allowance is made at either end. On the transmit line a
slot counts only while frames wait: two or more frames for the channel have
entered the block and not left it, so that one waits beside the one on the
line. A frame leaves with its closing flag on the transmit line. A host frame
enters with its last beat on the host input. In ``test=throughput`` a line
frame enters once the last beat of its final cell, good and not marked as an
error, has crossed its partition's receive cell port (interface document,
section Receive cells), which is where it can first wait at the switch. A
frame lost on receive therefore never waits, and the transmit figure stays
exact after a receive loss. The port is watched by ``tb/switch_probe.sv``,
which is bound into every ``osc_degree`` and compiled only by
``tests/line_rate.sh``, and the run fails at once in a build without it.
``test=workload`` keeps the older rule, in which a line frame enters with its
closing flag on the receive line, because any loss there makes its figure 0.0
anyway. On the receive line every slot counts, because the bench sends frames
back to back. The receive figure is 0.0 when a frame from a line is not
delivered or a drop counter moves (the switch's five DROP counters, and
RX_DROPS, RX_BAD and TX_FLUSHED of every channel) beyond the host loop's own
lost frames.

Each payload channel of degree *d* is forwarded to the same channel of the next
degree (degree 4 to degree 1), with the same calendar in both directions, so
the receive line brings each transmit channel frames exactly as fast as it can
send them. The frames that the host puts into each queue before the lines start
then keep waiting through the window. If a transmit line falls short, the
frames pile up until a queue limit drops some, so the receive figure of the
degree before it fails too.

``test=throughput`` steps one simulation through a list of frame lengths
(``+lengths=4:16,60:70,128``) with one data kind (``+data=ones`` or
``+data=random``) and one calendar layout (``+calendar=NAME``), with all four
degrees and the host running at once.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layout
     - Entries of both calendars of every degree
   * - ``single``
     - Channel 2 owns every entry.
   * - ``equal``
     - Entry *k* belongs to channel 2 + *k* mod ``PAYLOAD_CHANNELS``.
   * - ``split48``, ``split32``, ``split31``
     - Channel 2 owns 48, 32 or 31 entries spread over the calendar, and
       channel 3 the rest. These need ``PAYLOAD_CHANNELS`` of 2 or more.
   * - ``change``
     - Equal shares, and channel 2 with 24 entries while the other payload
       channels share the rest (unassigned at ``PAYLOAD_CHANNELS`` = 1). Each
       window takes the other layout in both directions of every degree at
       one line frame start, while frames flow. The bench records the cycle
       in which each of its lines takes the new calendar. The receive line of
       degree *d* and the transmit line of the next degree, which carry one
       flow, must change within 16 cycles of each other, or the step fails
       as a fault of the set-up and never as a listed miss. The change moves
       at most 40 of the 64 entries, so 16 cycles leave a flow at most 10
       payload words ahead or behind, which the frames waiting at the switch
       cover.

For each length the receive lines start first and run for four frame times of
the slowest channel and 200 cycles, so that their frames already reach the
switch. The host then puts up to four frames into every queue in use, as many
as the cell buffer holds beside the reservations of the open frames. Queued
while the lines stood, these frames would leave before the first line frame
arrived, and each transmit channel would then run on frames that reach the
switch just in time. The workload's host loop (64-byte all-ones frames from the
host to the host, ``+host_bytes=N`` for another length and 0 for none) then
joins, and everything runs for six frame times (at least 1,500 cycles) before
the window, which lasts about 30 frame times (2,500 to 12,000 cycles). The
sources then stop, the block drains and the bench reads every counter. Each
length prints a ``RATE`` line for every direction, degree and channel (figure,
data words, slots with frames waiting, slots) and a ``RATE_STEP`` line with the
worst of each direction, the host loop's figure and the verdict, with the
totals of the counters that moved. A length passes when every transmit channel
has as many data words as slots with frames waiting (1.0000), no frame is
aborted, every frame is delivered, no counter has moved and the host loop
keeps its rate. ``+required=R`` raises the figure that both directions must
reach, ``+phantom`` makes the scoreboard wait for one frame that is never sent,
and ``+queue_limit=N`` sets the limit of every queue in use.

The host loop offers a beat in every cycle that ``host_in_tready`` allows. With
``+host_follow`` its frames take the length of each step. A frame of *b* beats
takes *b* cycles, and frames start at most once every 4 cycles, so the host's
input rate is *b* / max(*b*, 4) beats a cycle. Each step prints a
``RATE_HOST`` line with the beats a cycle in and out and the frames in and out
over the window. The step
fails on a host frame that is not delivered (a host queue drop shows here and
in DROP_QUEUE_LIMIT), on an ingress that falls more than one frame and 3 beats
short of the input rate, and on an egress that falls more than 2 frames behind
the ingress over the window. The host figure is the lower of the ingress over
the input rate and the egress over the ingress, in beats, and 0.0 after a lost
host frame. ``+host_out_ready=P`` holds ``host_out_tready`` high in only *P*
percent of the cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Target
     - What it runs
   * - ``make rate-short``
     - At the built ``PAYLOAD_CHANNELS``: all-ones frames of 4 to 9 bytes and
       random frames of 4 to 6 and 65 to 70 bytes with one channel owning the
       calendar, and random frames of 100 and 128 bytes with equal shares.
       Three simulations run side by side, and the table is written to
       build/rate/short.txt.
   * - ``make rate-sweep``
     - ``PAYLOAD_CHANNELS`` 1 to 5, each on a copy of rtl/ with the package
       line changed, except the built value. Every length from 4 to 128 bytes
       with both data kinds, in the layouts ``single``, ``equal`` and ``change``
       and, from 2 channels on, ``split48``, ``split32`` and ``split31``. Four
       simulations run at a time. The table is written to build/rate/sweep.txt
       and every channel's figure to build/rate/sweep_channels.txt. A point that
       did not run fails.
   * - ``make rate-host``
     - At the built ``PAYLOAD_CHANNELS``, with one channel owning the
       calendar: every length from 4 to 128 bytes with both data kinds, the
       host looping frames of the same length (``+host_follow``). Four
       simulations run at a time, and the table is written to
       build/rate/host.txt.
   * - ``make rate-bad``
     - Five runs of 64-byte frames that must fail: ``+required=1.01``, which no
       line can carry, ``+phantom``, ``+queue_limit=2``, the host loop with
       ``host_out_tready`` high in 60% of the cycles (``+host_follow
       +host_out_ready=60``), and the ``change`` layout with
       ``+late_tx_commit``, which commits the transmit calendars one line
       frame after the receive calendars.

``rate-short``, ``rate-sweep`` and ``rate-host`` print the whole table and exit
non-zero if a point fails that ``signoff/pending`` does not list. A failed
point misses in each direction whose check it fails: receive, transmit (a
figure below 1.0000, an abort or another bad frame on a transmit line), or the
host loop. It is a listed miss when every one of those directions has its row
(``line_rate-receive``, ``line_rate-transmit`` and ``host_loop-lengths``). A
point that fails on bench errors or on a misaligned calendar change is never a
listed miss, and neither is a point that did not run. A row fails when no point
of its direction fails, for both ``line_rate`` rows in ``rate-short`` and
``rate-sweep`` and for ``host_loop-lengths`` in ``rate-host``. ``rate-bad``
exits non-zero if a run does not fail on its check.
CI runs ``rate-short`` and ``rate-bad``. The bench build takes most of their
time.

Full queues
-----------

The runs above keep a few frames waiting for each channel. ``test=backlog``
keeps the measured switch queues at their limits instead, so the transmit
credit loop of every channel runs with its ring, its spare cells and its write
queue in use at once. Two receive lines feed each measured transmit line with
back-to-back random frames of one length (``+frame_bytes=N``) on every payload
channel at one word per cycle, with the same calendar in both directions of
every degree.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Option
     - Set-up
   * - ``+flows=pairs``
     - Degrees 1 and 2 feed degree 3, and degrees 3 and 4 feed degree 4, each
       channel to the same channel. The measured queues have a limit of 12
       cells.
   * - ``+flows=shared``
     - Degrees 1 and 2 feed degree 1, with a queue limit of 20 cells.
   * - ``+calendar=spread``
     - Entry *k* belongs to channel 2 + *k* mod ``PAYLOAD_CHANNELS``.
   * - ``+calendar=runs``
     - Channel 2 owns the first contiguous run, and every other channel 12
       contiguous entries after it (40/12/12 at 3 channels). At 2 channels the
       runs are 48 and 16 entries.
   * - ``+calendar=`` and 64 digits
     - Digit *k* names the channel of entry *k*.

Each queue gets twice what its channel can send, so admission drops the rest,
and DROP_QUEUE_LIMIT and DROP_NO_CELLS are printed but not judged. Every frame
is optional on the scoreboard, which still checks the data and order of each
frame that arrives. While the lines run, the bench reads QUEUE_COUNT of every
measured queue in turn through the register port, about every 180 cycles with
``pairs`` and every 90 with ``shared``. Every open frame reserves 2 cells, so a
payload slot counts only while the last read of its queue exceeded 2 cells for
each line that feeds it. The switch then holds a cell of a complete frame for
the channel. The lines warm up for eight frame times of the slowest channel (at
least 3,000 cycles), the window lasts 9,000 cycles (``+window=N``), and the
lines run on for two more frame times so that every counted frame closes.

Each channel prints a ``BACKLOG`` line (figure, data words, slots counted and
seen, idle flags between waiting frames, queue reads and how many of them were
too low to count, aborts on the line and TX_FLUSHED). The run ends with a
``BACKLOG_STEP`` line that gives the worst channel and the verdict. A channel
fails with a figure below 1.0000, with no slot counted, with an abort on the
line or a TX_FLUSHED count, or with more than one idle flag between waiting
frames (one is allowed for the frame that the window cuts). DROP_NO_ROUTE,
DROP_BAD, DROP_EGRESS_CLOSED, RX_BAD on a feeding line and bench errors fail
the run too. RX_DROPS are printed only.

``tests/backlog.sh`` builds the bench once for each ``PAYLOAD_CHANNELS`` value
that you give it (5, 2 and 3 by default) on a copy of the RTL in ``RTL_ROOT``
(rtl/ by default), in ``BACKLOG_WORK`` (build/backlog by default), and runs
every case with the seeds in ``BACKLOG_SEEDS`` (1, 2 and 3), two at a time.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - ``PAYLOAD_CHANNELS``
     - Flows and calendar
     - Frame lengths
   * - 5
     - ``pairs``, ``spread``
     - 73, 77, 83 and 88 bytes
   * - 5
     - ``shared``, 3363333444444444444444244444444443444444444444444444442522244444
     - 21, 27, 88 and 111 bytes
   * - any other
     - ``pairs``, ``runs``
     - 73, 77, 83 and 88 bytes

The script prints a table with every channel's figure, writes it to
table.txt in the work folder, and exits non-zero if a case fails or does not
run. To check another copy of the RTL in a build folder of your own, run::

   RTL_ROOT=/path/to/rtl BACKLOG_WORK=/path/to/work tests/backlog.sh 5 2 3

A build takes 25 to 35 minutes with four compiler threads on a shared machine,
and a case 10 to 20 s.

Other simulations
=================

Unit benches in tb/unit test single units before the top-level bench can reach
them.
The transmit engine's unit bench flushes a 24-octet frame at each of 40 points
with its slots stopped. A frame counted by ``frame_sent`` before the flush must
then arrive whole, and any other must leave at most one abort and no octet,
with one abort wherever its last beat had been taken.
It also stops the slots from eight slots before to two after the closing flag
of a frame with three frames of 4 to 30 octets waiting behind it, with a slot
in every cycle, every second cycle or every fifth cycle, and then flushes (60
draws of lengths and data, ``+flush_draws=N``). Every frame counted by
``frame_sent`` must arrive whole, followed by at most one abort of at least 16
ones and then flags, and by exactly one abort wherever the next frame had bits
composed. About half of these flushes come while a composed closing flag is
still inside the engine, so that frame must be flushed and not counted.
The far-end cut case makes the same cuts (540 trials) against a far end that
closes its open frame where the slots stop, as a receive calendar change makes
it do. Every counted frame must have reached it whole before the stop, and after
the slots return it may see flags and one abort, but no other bit.

The destuffer's unit bench compares every word after every carried ones run
with a bit-serial model. It also drives the receive engine of a payload
channel, first with the word 0x57E7 after idle flags that end in 0111111, which
holds a 3-bit frame between two flags of one word, and then with 3,000 random
frames of 1 to 16 data bits, closed by a flag or by an abort after a final
zero, among good frames of 4 to 8 octets. Every short frame must close as bad,
whether it lies inside one word or across words, and every good frame as good,
in order. Four more runs send 60 or 400 frames of 1 to 8 bits one flag apart
with a word every cycle, so that most words close one frame and hold another,
and 44 cuts of frames of 0 to 20 bits by a calendar change or loss of frame,
each of which must count exactly once from the first bit on.

``tests/channels5.sh`` builds a copy of the design with ``PAYLOAD_CHANNELS`` =
5, holds off the switch ingress while every channel receives, and checks that
every drop is counted and no cell is corrupted (R9, S2). The same bench
(``tb/osc_degree_rxhold_tb.sv``) also fills the line DCC ring behind a payload
cell that the switch does not take, so that a full DCC ring is seen with its
head cell not yet picked. The top-level bench cannot reach that state, because
the switch never holds ``rxq_ready`` low for the line frames that it takes.

``tests/rx_bad.sh`` builds the same partition bench on copies with
``PAYLOAD_CHANNELS`` = 1 and 5 (or the values that you give it) and runs two
tests of the bad-frame count. In both, ``rx_valid`` is high in every cycle and
channel 2 holds 56 of the 64 receive calendar entries.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``test=rx_bad_run``
     - Channel 2 carries 60 frames of one data bit, a good frame of 4 to 40
       bytes, 60 frames of 1 to 4 bits, a good frame, 60 frames of 1 to 8 bits
       and a good frame, with each frame's closing flag opening the next.
       RX_BAD[2] must read 180, RX_FRAMES[2] 3, the good frames must arrive
       whole, and no other counter may move. The reference receiver must see
       the same frames. The script runs three seeds, which draw the lengths.
   * - ``test=rx_cut_short``
     - A receive calendar without channel 2 is committed in rows 2 to 6, and
       channel 2's last slots before the frame start at which it takes effect
       end with a flag and the first *N* bits of a 4-octet frame, *N* = 0 to
       16. RX_BAD[2] must move by exactly 1 for every *N* from 1 on and stay
       for the flag alone, and the full calendar is then committed again. The
       same cuts are then made by loss of frame, with four line frames whose
       framing pattern is wrong and the bits at the end of the frame before
       the fourth. ``+calendar_bits=N`` and ``+lof_bits=N`` set the largest
       *N*.

The cut's bits are put on channel 2 through the line model, behind a run of 7
to 14 idle ones after a flag that gives them their alignment in the slot. Such
a run is an abort that opens no frame, so it must not be counted. The bench
fails the test when the bits do not end exactly with channel 2's last slot.
The first data bit is 1 for an odd *N* and 0 for an even one, so a cut finds
bits that could still have become an abort in some cases and a flag in others.
All runs take about 80 s, 32 s of it the cut test at five payload channels.

The transmit rate bench (``tb/unit/tx_rate_tb.sv``) treats an underrun as the
far end sees it: the cut frame leaves the list of expected frames once the bits
sent so far are checked against it, and the run fails on the underrun itself,
which must show as exactly one TX_FLUSHED pulse and one cut frame on the line.
A run also fails when its worst channel reads below 1.0000, except with the
``dcc`` calendar, whose channels are not payload channels. This holds for blocks
drawn at random too, because the specification promises line rate with every
calendar.

``tb/unit/run_rate.sh`` runs 200 frames a run at each ``PAYLOAD_CHANNELS`` that
you give it. Besides the 64-byte runs and the two-cell runs of 66, 75 and 128
bytes, it runs the lengths of the specification's table of transmit cells by
calendar: frames of 4 bytes (all ones), 5, 9, 17 and 125 bytes (random) and 65
bytes (all ones) on one channel and on equal shares, random 4-byte frames on
one channel, 4-byte all-ones frames on the 48/16, 32/32, 31/33, 61/3 and 59/5
calendars from 2 channels on, and 4 and 65-byte all-ones frames on the
3/17/26/9/9 calendar at 5. All five values take about 100 s.

Every RTL build of the transmit path binds ``tb/tx_queue_check.sv`` into
``tx_buffer``: ``tx_path_tb``, ``osc_degree_tb``, ``tx_rate_tb`` and the
top-level bench as ``tb/run_bench.sh``, ``tests/line_rate.sh`` and
``tests/payload_channels.sh`` build it. It stops the simulation with an error
when the write queue holds more than the 15 beats that the specification
allows. It reads the queue's count inside the design, so the sign-off
command's builds, which also run on netlists, leave it out. It was seen to stop
``tx_path_tb`` at 16 beats on a copy of ``tx_buffer.sv`` whose queue drains
only when full.

``tests/payload_channels.sh`` builds copies of the design with
``PAYLOAD_CHANNELS`` = 2 and 5 (or the values you give it) and runs
``test=rate`` on each, once with ``+calendar=single`` (channel 2 owns every
entry of both calendars) and once with ``+calendar=spread`` (entry *k* belongs
to channel 2 + *k* mod ``PAYLOAD_CHANNELS``). Every receive line carries
back-to-back 64-byte all-ones frames at one word per cycle, each channel is
forwarded to the same channel of the next degree, and the host adds frames to
every transmit queue, so no transmit channel waits for data. Over a window of
8,000 cycles the run counts, on each transmit line, the payload words and the
idle flags beyond the one that closes each frame. ``line_words_per_cycle`` is
the words taken per cycle times the share of payload bits that carry frames,
the lowest over the degrees and both directions, and it must be 1.0. This
estimate allows one flag per channel for the frame that the window cuts, and
counts flags rather than slots, so the rate runs above (see Line rate) give the
exact figure. The script prints each figure and run time and fails on a miss.

The sign-off command runs the bench on the RTL and on the netlists of both
levels, with coverage and mutants. ``test=tap_bist`` on the final netlist is the
memory BIST simulation that the statement of work requires.

Two short simulations of the project's own complete the picture. The scan shift
simulation (``make scan-shift``) shifts a pattern through every chain of a
level's final netlist and compares it at ``scan_out``; at the top each chain runs
through the four partitions. The four-state reset simulation (``make reset-x``
on the RTL, ``make reset-x-netlist`` on the final netlists) releases each reset
alone and together and fails if any control output is unknown after reset. Each
is seen to fail on a bad input (``make scan-shift-bad``, ``make reset-x-bad``).


Not covered
===========

* The clock-data recovery macros and the far end of a span. The bench stands
  in for them with a model of the line words.
* Line jitter and elastic buffer slips, which are outside the block.
* Scan capture patterns and fault coverage, beyond the shift simulation.
* Ordering across queues beyond the same-cycle rules of the interface document.
* Long runs on the DCCs. A 128-byte frame takes about 47 line frames (6 ms) on
  the section DCC, so every run carries only a few DCC frames. Only
  ``test=dcc_long`` and the second part of ``test=dcc`` receive two-cell
  frames on the line DCC, and none of more than 100 octets.
* Faults in the SRAMs other than single stuck-at bits, and stuck-at bits in
  the ten SRAMs that the fault report leaves out.
* On a payload channel, runs of frames of at most eight data bits, one flag
  apart, and frames of up to 13 bits cut by loss of frame or by the loss of
  their channel's last slot are sent by the destuffer's unit bench and the
  partition bench (``tests/rx_bad.sh``), and by no top-level run.
* Counters beyond 16 bits. LOF_EVENTS and the other slow counters are never
  taken near 65,536 or saturation.
* The egress round robin beyond one case. With one payload channel the DCC
  channels run out of credits after five cells each, so a fixed priority only
  delays the other channels for a few cells. Only ``test=flood`` measures
  that delay, on degree 3 with all three channels busy.
