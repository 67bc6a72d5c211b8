===========================
Pointsman-OSC specification
===========================

Pointsman-OSC terminates the optical supervisory channel of four ROADM degrees
and switches the management frames that the channel carries. The clock-data
recovery macro of each degree sits outside the block and exchanges 16-bit words
with it on the core clock, at most one word per cycle in each direction. Inside
the block a framer locks to an STS-48 frame in those words, HDLC engines turn the
section DCC, the line DCC and the payload data channels into frames, and a
store-and-forward switch with five ports moves the frames between the four
degrees and a host stream. The block is built in IHP SG13G2 and runs at 160 MHz
at the slow corner (1.08 V, 125 C).

Figures marked *estimate* are first estimates. The first synthesis replaces them.


Levels and data flow
====================

The design has two levels. Their module names are used by the sign-off
configuration and must not change.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 36 12

   * - Level
     - Module
     - Instances
     - Contents
     - Cells
   * - partition
     - ``osc_degree``
     - ``u_degree1`` to ``u_degree4``
     - one degree: receive and transmit framers, HDLC engines, span timer,
       packet buffers in three 256x32 SRAMs (four from 2 payload channels
       on), degree registers
     - 25,000 (estimate)
   * - top
     - ``pointsman_osc``
     - 
     - four partitions, switch and queue manager with four 256x64 SRAMs, host
       streams, AXI4-Lite port, memory BIST controller, TAP, clocks and resets
     - 27,000 (estimate)

The partition is hardened once and placed four times in the same orientation.
It is instantiated without a parameter override. Its size is set by
``PAYLOAD_CHANNELS`` in the design package, planned at 4 and accepted from 1 to
5. A degree then has ``CHANNELS`` = ``PAYLOAD_CHANNELS`` + 2 channels. Channel 0
is the section DCC, channel 1 the line DCC, and channels 2 and up carry payload.
After the first synthesis the parameter is set to the value that comes nearest
25,000 cells per partition. At any value, each degree sustains one word per
cycle each way. On receive, every good frame of 4 to 128 bytes that arrives at
line rate on every degree at once is delivered, and no drop counter moves. On
transmit, every payload slot of a channel carries frame data while frames for
that channel wait, which the rate runs count as one data word per payload slot
(see Transmit under Cells).

On receive, a word enters the partition's port register at the north edge and
passes the framer, the descrambler and parity checks, and the HDLC engine of
its channel. Good frames are cut into 64-byte cells in the receive SRAMs and
sent to the switch across the partition's south edge. The switch stores each
frame in its cell buffer, queues it for its egress channel once it is complete
and good, and sends it on to a partition or to the host. On transmit, the
partition keeps the cells in its transmit SRAM, the HDLC engine adds flags,
stuffing and the check sequence, and the transmit framer inserts the overhead
and the parity bytes and scrambles the word before it leaves at the north edge.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Function
   * - ``rx_framer``
     - Holds the receive port register, hunts the frame alignment at all 16 bit
       offsets, aligns the words, runs the lock state machine and counts rows
       and columns. Every stage carries a valid bit, so its latency is fixed.
   * - ``rx_overhead``
     - Descrambles, checks B1 and B2, extracts the DCC bytes and the frame mark
       and steers payload words by the receive calendar.
   * - ``hdlc_rx``
     - One per channel. Detects flags and aborts, removes stuffed zeros,
       assembles octets and checks the FCS. The destuffer resolves the ones run
       carried from the previous word, zero deletion and the residue pointer
       for a whole word in one cycle. The rest is pipelined.
   * - ``rx_buffer``
     - Assembles each channel's cells in the two receive SRAMs and sends them to
       the switch as they fill.
   * - ``tx_buffer``
     - Keeps each channel's cells in the transmit pool (16 cells in one SRAM at
       1 payload channel, 32 in two from 2 on), shares the
       pool out by the transmit calendar from 2 payload channels on, and
       grants the switch a credit for every cell that a channel may fill.
   * - ``hdlc_tx``
     - One per channel. Sends flags, stuffs zeros and appends the FCS.
   * - ``tx_framer``
     - Applies the transmit calendar, inserts the overhead, generates B1 and B2,
       scrambles and holds the transmit port register. It never waits for
       data, because a slot without data carries flags.
   * - ``span_timer``
     - Holds the 48-bit time counter and stamps the receive and transmit frame
       marks.
   * - ``degree_regs``
     - Holds the configuration, counters and interrupt on the register bus.


Line format
===========

Frame geometry
--------------

The frame has STS-48 geometry, with 9 rows of 4,320 bytes every 125 us. A row is
2,160 words of 16 bits and a frame is 19,440 words. Bit 15 of a word is the
first bit on the line, so byte 0 of a word is bits 15:8. A byte column *b*
(0 to 4,319) of a row lies in word *b*/2 (rounded down) of that row. Byte
columns 0 to 143 of every row (words 0 to 71) are the transport overhead. The
other 18,792 words of the frame are payload.

The line delivers 155.52 million words per second against 160 million cycles,
so ``rx_valid`` and ``tx_ready`` are low in about one cycle in 36. A cycle with
``rx_valid`` low carries no word and stalls every receive counter.

Overhead bytes
--------------

The transmit framer inserts these bytes. On receive only A1 and A2 (for
framing), B1, B2, the frame mark and the DCC bytes are used, and the fixed bytes
are not checked.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Row
     - Byte columns
     - Byte
     - Value
   * - 0
     - 0 to 47
     - A1
     - 0xF6
   * - 0
     - 48 to 95
     - A2
     - 0x28
   * - 0
     - 96
     - J0
     - 0x01
   * - 0
     - 97 to 143
     - Z0
     - 0xCC
   * - 1
     - 0
     - B1
     - BIP-8, see below
   * - 1
     - 1
     - frame mark
     - 0x01 in a marked frame, 0x00 otherwise
   * - 1
     - 48, 96
     - E1, F1
     - 0x00
   * - 2
     - 0, 48, 96
     - D1, D2, D3
     - section DCC (channel 0)
   * - 3
     - 0 to 47
     - H1
     - 0x62
   * - 3
     - 48 to 95
     - H2
     - 0x0A
   * - 3
     - 96 to 143
     - H3
     - 0x00
   * - 4
     - 0 to 47
     - B2
     - 48 BIP-8, see below
   * - 4
     - 48, 96
     - K1, K2
     - 0x00
   * - 5, 6, 7
     - 0, 48, 96
     - D4 to D12
     - line DCC (channel 1), D4 to D6 in row 5, D7 to D9 in row 6, D10 to D12
       in row 7
   * - any
     - any other overhead column
     - 
     - 0x00

Scrambler
---------

The scrambler is frame-synchronous with the polynomial x^7 + x^6 + 1. It is set
to 1111111 at the first bit of word 72 of row 0, the bit after the last Z0 byte,
and runs over every later bit of the frame, overhead and payload alike. Words 0
to 71 of row 0 are sent as they are. The same sequence descrambles on receive.
The sequence begins 0xFE04, 0x1851, so these are the masks of words 72 and 73
of row 0.

Parity
------

B1 is a BIP-8 over every byte of the previous frame as sent, after scrambling.
B2 is 48 separate BIP-8, one for each STS-1, where byte column *b* belongs to
STS-1 *b* mod 48. Each covers the bytes of its STS-1 in the previous frame
before scrambling, except rows 0 to 2 of the transport overhead. Both are
written into the frame before it is scrambled. On receive, B1 and B2 of the
frame in which the framer declares in frame are not checked, because the
previous frame was not received whole. Every later frame is checked. The frame
count of B1 mismatches and the count of mismatching B2 bytes (0 to 48 a frame)
go to the degree registers.

Framing
-------

The framer looks for the 48-bit pattern made of the last three A1 bytes and the
first three A2 bytes (0xF6F6F6282828) at each of the 16 bit offsets within a
window of three received words. The frame in which the hunt finds the pattern
counts as the first good frame. When the pattern is found again at the same
offset and exactly one frame later, the framer declares in frame. If it is
missing there, the hunt starts again. In frame, a
frame whose pattern is wrong at the expected position counts as bad, and four
consecutive bad frames put the framer out of frame (loss of frame). It then
hunts again from the next word. The bit offset *n* (0 to 15) is the position of
the frame's first bit in a received word, which is bit 15 - *n*.

Frame mark and span timer
-------------------------

The span timer measures the two-way delay of a span with a 48-bit counter that
counts every ``clk`` cycle. The counter starts from 0 when the partition's
datapath leaves reset.

A received frame is stamped exactly 3 cycles after the cycle in which the raw
word that holds the last bit of its last A2 byte stands in the port register.
The stamp is kept as the receive mark time only if the frame's mark byte reads
0x01 after descrambling. The latency does not depend on ``rx_valid``, because
every stage of the framer carries its own valid bit. The statement of work
allows at most 5 cycles.

The transmit framer marks one frame for each mark request. It decides at the
transmit frame start (row 0, word 0) whether a frame is marked, so a request
marks the first frame that starts after the request reaches the framer. The
transmit stamp is the counter value in the cycle in which the word holding the
last A2 byte of the marked frame is accepted (``tx_valid`` and ``tx_ready``
both high).

Calendar
--------

Each direction has a calendar of 64 entries of 3 bits. An entry names one of
the channels 2 to ``PAYLOAD_CHANNELS`` + 1. Any other value leaves the slot
unassigned. Transmit sends 0x7E7E in an unassigned slot, and receive ignores
the word. Payload word *k* of a frame (counted from 0 at the first payload word
of row 0, payload words only) belongs to the channel in entry *k* mod 64, so the
calendar restarts with each frame. One channel may own every entry. The DCC
channels use their overhead bytes and are never in the calendar.

Each calendar has a pending copy, which the registers write, and an active copy,
which the datapath uses. A commit copies the pending calendar of one direction
to its active calendar at the next frame start of that direction (row 0, word 0).
The receive frame start exists only in frame, so a receive commit waits while
the framer is out of frame. A channel has a slot in a direction when an entry of
that direction's active calendar names it. Channels 0 and 1 always have slots.
After reset every entry is 0, so no payload channel has a slot.

The two ends of a span must change their calendars for the same line frame.
Frames that are cut by a change are dropped and counted as described under HDLC.


HDLC
====

A channel's bit stream is its bytes in line order, each byte's bit 7 first, so
a payload word gives bit 15 first. Frames follow the HDLC rules on that stream:

* A flag is 0x7E. Idle is continuous flags. One flag may close a frame and open
  the next. Transmit sends at least one flag between frames. On a payload
  channel one flag closes a frame and opens the next whenever the next frame's
  first beat waits in the prefetch when the frame closes. A data communications
  channel closes a frame of an even number of octets with two flags.
* After five consecutive ones in the data or FCS, transmit inserts a zero and
  receive deletes it.
* Each data and FCS octet goes least significant bit first. For example the
  octet 0x01, when stuffing does not shift it, appears on the line as the byte
  0x80.
* The FCS is the 32-bit FCS of RFC 1662 (reflected polynomial 0xEDB88320,
  preset to all ones, sent complemented and least significant octet first). A
  frame received with its FCS leaves the residue 0xDEBB20E3.
* Seven or more consecutive ones are an abort. The ones run that follows is
  idle.

A frame is open from the first bit after its opening flag that is not part of
an abort. Ones that run on into an abort are part of it, so a flag followed by
ones and then an abort opens no frame, while a single zero before the abort
opens one. It is good when it has 4 to 128 octets before its FCS, a whole number
of octets and a correct FCS. Every other frame is bad, counted and dropped. The
receive engine closes a frame as bad for any of these causes:

* fewer than 4 octets before the FCS, or bits that are not a whole octet
* an FCS error
* an abort
* 129 octets, at the moment its 129th octet arrives
* loss of frame on its degree
* loss of the last receive calendar slot of its channel, at the frame start at
  which the change takes effect

At a cut every bit kept after the last flag counts as an open frame, also
bits that could still have become the next flag, so a channel that idles with
flags that are not aligned to its words can count one bad frame at a cut. Ones
after an abort open no frame. Bits that reach the channel after such a cut and
before the next flag are dropped, and may count as one bad frame.

A frame that cannot get a cell in its channel's receive ring is dropped and
counted separately (see Cells). The start rule under Cells and the switch's
pacing of transmit cells keep data ahead of the line, so transmit is not
expected to run out of data in a frame. If it ever does, it sends an abort,
discards the rest of the frame and counts it in TX_FLUSHED. A frame cut by the
loss of its channel's last transmit slot also ends in an abort (see Transmit
under Cells).


Cells
=====

A cell holds up to 64 bytes of one frame, without the FCS. Bytes are packed
big-endian in 32-bit beats, byte 0 in bits 31:24. A cell moves as 1 to 16 beats
(its byte count divided by 4, rounded up). Only the last cell of a frame may be
short, so a frame of at most 128 bytes takes one or two cells. The signals that
carry cells are described in the interface document, section Partition ports.

Receive
-------

Each channel has a ring of four cells in the two receive SRAMs, the cell in
assembly included. The partition sends a cell to the switch when it is full or
when its frame ends. It sends a channel's cells in order, and cells of different
channels interleave only at cell boundaries. Only a good frame ends with a
final cell that is not marked as an error. A frame that turns bad after one of
its cells has gone to the switch is closed by an error cell, so the switch frees
what it holds. A frame that turns bad before any of its cells has been sent never
reaches the switch. A frame whose next cell finds its ring full is dropped and
counted as a receive drop. The design package checks at elaboration that
``CHANNELS`` x 4 cells fit the 32 cells of the receive SRAMs.

Transmit
--------

At ``PAYLOAD_CHANNELS`` = 1 the transmit SRAM ``u_tx_ram`` holds a pool of 16
cells (``TX_POOL_CELLS``). From 2 payload channels on, the pool has 32 cells in
two SRAMs, cells 0 to 15 in ``u_tx_ram`` and cells 16 to 31 in ``u_tx_ram1``.
Beat *b* of pool cell *k* is word 16 x (*k* mod 16) + *b* of its SRAM. The buffer
still makes one access a cycle. The top bit of the cell number enables one of
the two SRAMs and, two cycles later, selects its read data. Each cell is placed
in the lowest free cell of the whole pool, and each channel keeps the numbers of
its cells in a ring of ``TX_CREDIT_LIMIT`` slots, in the order of arrival.

The statement of work gives each partition one transmit SRAM and the block 16
SRAMs as placed. That holds at ``PAYLOAD_CHANNELS`` = 1, the value that is laid
out. From 2 payload channels on the block holds 20 SRAMs, the floorplan places
only three in each partition, and no layout exists at 2 to 5. This miss is
listed in ``signoff/pending`` as ``tx-sram-count-payload-channels``.

At ``PAYLOAD_CHANNELS`` = 1 every channel has a fixed share of
``TX_RING_CELLS`` = 5 cells (15 of 16), and the switch holds 5 credits for each
channel after reset. A four-cell share held only two two-cell frames, so the
second cell of the next frame could start only once the frame before the current
one had been read (0.9759 data words per payload slot with random 75-byte
frames). A fifth cell lets a third frame start while two are in the ring.

From 2 payload channels on, the partition shares the pool by credits that it
grants against free cells, one a cycle, and the switch starts with no credit for
a payload channel. Each release pulse is a grant. An open payload channel is
sure of 2 cells (``TX_RING_CELLS``) and may hold more by its entries in the active
transmit calendar, up to ``TX_CREDIT_LIMIT`` = 8:

.. list-table:: Cells a payload channel may hold, ``PAYLOAD_CHANNELS`` = 2 to 5
   :header-rows: 1
   :widths: 40 30

   * - Calendar entries
     - Cells
   * - 1
     - 1
   * - 2 to 5
     - 2
   * - 6 to 11
     - 3
   * - 12 to 23
     - 4
   * - 24 to 39
     - 6
   * - 40 to 64
     - 8

Each data communications channel holds 1 cell (``TX_DCC_CELLS``). A channel of
one cell, a data communications channel or a payload channel with one entry,
starts a frame on its first cell alone, because it drains a cell over thousands
of words and the second cell arrives long before it is needed. Grants go first to
channels below their 2 cells, from any free cell, and then to the channel that
holds the fewest cells, with ties in round robin. A grant above 2 cells comes
only from cells outside a reserve of 2 cells for every payload channel, open or
closed, and the cell of every data communications channel, so a payload channel
that opens is granted its 2 cells at once, whatever the other channels hold.

When a payload channel closes, both ends drop its credits. When a commit leaves a
payload channel more cells than its new share and some of them are unused
credits, the partition takes those credits back and the switch drops them, as at
a close (see the interface document, section Transmit cells and credits). The
partition keeps counting them for 17 cycles, for a cell that the switch started
before it saw the request, and grants that channel nothing until then. Without
this, credits kept above a cut share stay unused while the channel carries no
frames. At 5 payload channels, four idle channels cut to one entry each would
hold 30 of the 32 cells, and the fifth, with 60 entries, would get none (the
``shrink`` runs of ``tb/unit/run_rate.sh``). A data communications channel whose
credit has gone unused for 256 cycles while a payload channel waits for a cell of
a full pool lends its cell: its ``txq_open`` bit falls, the switch drops that
credit and keeps the channel's frames queued, the partition keeps the cell 16
more cycles for a cell that was already on its way, and after 2,048 cycles the
bit rises and the channel is granted a cell again. The credits never outnumber
the pool, so a free cell is always found.

The largest shares of the table add up to at most 20 cells for the payload
channels of any calendar (for example 2, 2, 12, 24 and 24 entries), and 22 with
the data communications channels, so the 32 cells let every channel hold its
full share at once. After a commit this holds once the credits above a cut share
are taken back and the cells above it have been read. Two-cell frames of 73 to
88 bytes on five channels of about 13 entries each, which need 4 cells each,
read 1.0000 data words per payload slot with the switch's queues full
(``tests/backlog.sh 5``, commit 1832746).

A cell, once started, arrives on consecutive cycles, 16 at
most. The transmit buffer makes one SRAM access a cycle, also with two SRAMs,
and the line reads take up to half of the cycles, so the switch paces the cells
to a degree by their length and their writes take half of the port's cycles on
average. The rule is given in the
interface document, section Transmit cells and credits. A 16-beat cell still
follows the one before by 32 cycles, and a one-beat cell by 8. The switch decides
every 8 cycles, and a cell of more than eight beats takes the following decision
for its second window. The rate bench chose the allowance of 6 cycles. With 16
the writes starved the reads of random 121-byte frames (an underrun), and with 8
the second cells of those frames came late (0.957 data words per payload slot).

A freed cell is refilled about 40 cycles after its last beat is read: the
release pulse and the switch's registers, up to 8 cycles to the switch's next
decision, 8 cycles to the first beat, 16 beats, and the writes, which share the
port with the reads. The switch's 32-cycle start spacing can add up to 24 cycles
more. A 64-byte frame of random data drains in about 36 cycles when one channel
owns the whole calendar, so two cells do not cover the loop and three or four
do. A frame starts only once its second cell has begun, and that cell can
arrive only after a cell of the frame before is freed. With two cells this
leaves the four-beat prefetch lead against the whole refill loop, which fails
for two-cell frames on a channel with half of the calendar (a cell drains in
about 66 cycles there). A third cell lets the next frame's first cell arrive
while the current frame drains, which is why a channel's cells grow with its
share of the calendar.

The reads of a channel run on into its next frame as soon as the current
frame's last beat is read, once the next frame meets the start rule below, so the
next frame's first beats wait in the prefetch when the engine closes the current
one. A beat in the prefetch therefore always belongs to a frame that may start,
and the flag that closes one frame opens the next only then. A channel without a
transmit slot asks for no reads.

Reads go to the channel whose prefetch runs dry first. With *r* beats read or in
flight, the engine can compose 2 *r* - 1 more pairs of octets, one in each slot
of its channel. At ``PAYLOAD_CHANNELS`` = 2 to 5 the framer gives the buffer its
calendar position, and the buffer looks at the next 16 entries of the active
calendar. The deadline of a payload channel with 1, 2 or 3 beats reserved is the
number of words to its 1st, 3rd or 5th entry among them, or 16 when that entry is
further away. With nothing reserved it is 0 inside a frame, and between frames
the channel's first slot plus 8 words, because a late frame start only costs a
flag while a channel that runs dry inside a frame aborts it. At 1 the one payload
channel has the deadlines 1, 3 and 5. A data communications channel has 16 cycles
with nothing reserved and 31 otherwise, because it takes a slot at most every 24
words. Ties go to the lower channel. The look-ahead counts payload words and
ignores the overhead words, so a deadline can only read early. Reads take every
other cycle while writes wait. A round robin over the channels with two beats or
fewer reserved, which this rule replaced, let a 16-entry channel that started a
frame take half of the reads from a 48-entry channel inside one, and that channel
underran (``split48-random-128``). A deadline taken from the channel's share of
the calendar, tried next, assumed its entries spread evenly and underran every
calendar in which a channel owns a run of contiguous entries (``block`` runs).

Without the read-ahead the engine sent an idle flag pair at about one frame start
in four with all-ones data and at nearly every frame start with random data
(0.994 and 0.975 data words per payload slot at ``PAYLOAD_CHANNELS`` = 1,
``tb/unit/run_rate.sh``).

.. list-table:: Data words per payload slot with back-to-back frames (``tb/unit/run_rate.sh 1 2 3 4 5`` at commit de52a07, 2 to 5 again at commit 1832746)
   :header-rows: 1
   :widths: 16 48 18 18

   * - ``PAYLOAD_CHANNELS``
     - Calendar and frame length
     - All-ones data
     - Random data
   * - 1 to 5
     - one channel, 64, 75, 125 and 128 bytes, 65 and 66 all-ones
     - 1.0000
     - 1.0000
   * - 1 to 5
     - equal shares, 17 to 128 bytes
     - 1.0000
     - 1.0000
   * - 2 to 5
     - 48/16, 32/32 and 31/33 entries, 128 bytes
     - not run
     - 1.0000
   * - 2 to 5
     - 61/3 and 59/5 contiguous entries, 128 bytes
     - 1.0000 at 64 bytes (59/5)
     - 1.0000
   * - 2 to 5
     - contiguous entries drawn from seeds 1 and 2, 128 bytes
     - not run
     - 1.0000
   * - 2 to 5
     - contiguous entries drawn from seed 3, 64 bytes
     - not run
     - 1.0000 at 2, 0.9945 to 0.9950 at 3 to 5
   * - 5
     - 3/17/26/9/9 contiguous entries, 128 and 64 bytes, 65 all-ones bytes
     - 1.0000
     - 1.0000 and 0.9980
   * - 1 to 5
     - data communications cells beside payload frames, 128 bytes
     - not run
     - 1.0000
   * - 2 to 5
     - a channel loses its last entry, moves, or drops to 24 entries and regains all
     - not run
     - 1.0000
   * - 1 to 5
     - 4, 5 and 9 bytes
     - 0.5571 to 0.6727 at 4
     - 0.5769 to 0.9159

Every figure is the worst channel of the run, and the rows below 1.0000 are
listed misses. The bench drives the RTL of the switch egress and bank scheduler
with a model of the queue manager, and checks that the switch's credits equal
the cells that the partition has granted. With contiguous calendar entries a
channel takes a slot every word during its run, while a 16-beat cell arrives
only every 32 cycles and the switch starts the cells of a degree's channels in
round robin. A channel with a long run then drains its cells while the switch
still holds its credits and its frames, and a cap of 8 cells instead of 6 for it
gave the same figures, so these misses are not set by the pool. Frames of 10
bytes or fewer are limited by the switch's 8-cycle decision slot (see below).
The bench fails a run in which a channel is read while the active calendar gives
it no entry, and one in which a cell arrives at a full pool.

A data word is a payload slot of the channel that carries frame bits, the FCS or
the one flag that closes a frame. Every flag after the first between two frames
is idle while frames wait at the switch. The transmit rate bench
(``tb/unit/run_rate.sh``) and the testbench's rate runs count by this rule. The
engine composed one pair of octets a cycle and closed a frame of an even number
of octets with 0x7E7E, a second flag that counted as idle (0.9879 with 64-byte
all-ones frames at every ``PAYLOAD_CHANNELS``). It now composes the next
frame's first pair behind the closing flag when that frame waits.

One channel owning the calendar at ``PAYLOAD_CHANNELS`` = 1 sends one data word
per payload slot for every frame length from 10 to 128 bytes with all-ones data,
and from 11 to 128 bytes with random data except 25, 41, 57 and 65 to 73. Frames
of 10 bytes or fewer are limited by the switch's 8-cycle decision slot and the
partition's credit loop (see Egress under Switch). The random frames of 25, 41,
57 and 65 to 73 bytes are limited by the switch's start pacing. A cell of *b*
beats owes 2 *b* - 1 cycles, the debt stops at 0 and the switch decides every 8
cycles, so the next start after a cell of 7, 11 or 15 beats comes 16, 24 or 32
cycles later, and a two-cell frame of 65 to 88 bytes takes 40 cycles, more than
the line needs for random data (36 cycles at 65 bytes). A debt carried below 0
mended those lengths in a model of the switch but let the writes starve the
reads of longer frames (0.928 at worst from 69 to 127 bytes), so the rule stays
and these lengths are listed misses.

.. list-table:: Data words per payload slot by frame length, one channel owning the calendar, ``PAYLOAD_CHANNELS`` = 1, commit ca7cae1
   :header-rows: 1
   :widths: 28 36 36

   * - Frame bytes
     - All-ones data
     - Random data
   * - 4
     - 0.6699
     - 0.5802
   * - 5
     - 0.7026
     - 0.6393
   * - 6
     - 0.7677
     - 0.7049
   * - 8
     - 0.9311
     - 0.8383
   * - 9
     - 0.9993
     - 0.8997
   * - 10
     - 1.0000
     - 0.9662
   * - 25
     - 1.0000
     - 0.9770
   * - 41
     - 1.0000
     - 0.9942
   * - 57
     - 1.0000
     - 0.9984
   * - 64
     - 1.0000
     - 1.0000
   * - 65
     - 1.0000
     - 0.8976
   * - 69
     - 1.0000
     - 0.9490
   * - 72
     - 1.0000
     - 0.9858
   * - 73
     - 1.0000
     - 0.9986
   * - 75
     - 1.0000
     - 1.0000
   * - 100
     - 1.0000
     - 1.0000
   * - 105
     - 1.0000
     - 1.0000
   * - 128
     - 1.0000
     - 1.0000

The bench runs 200 back-to-back frames of one length with seed 1 (for example
``tb/unit/run_rate.sh 1 -- +bytes=65 +data=random``). Frames longer than 128
bytes never reach the egress, because the switch and the partition drop them.

``hdlc_tx`` starts a frame when the frame's first cell is complete in the ring
and, for a two-cell frame, the first beat of the second cell has arrived. The
second cell then completes within 15 cycles, while the full first cell needs 32
words or more to drain, so the engine never runs out of data.

When a channel loses its last transmit slot, the partition flushes the
channel's ring and returns the credits. The flush reaches ``hdlc_tx`` once no
cell of the channel is in flight, a few cycles after the frame start at which
the change takes effect. A frame counts as sent in TX_FRAMES when the last bit
of its closing flag leaves in a slot of the channel, because the far end closes
its open frame where the slots stop, whether its receive calendar changes at
that frame start or it keeps the slots and reads the fill flags. Every other
frame of the channel is counted once in TX_FLUSHED, including the frame whose
first bits are already on the line and a frame whose closing flag the engine
composed but still holds. The engine overwrites the bits of these frames that
it still holds with ones, so when the slots return, the channel carries an
abort of at least 16 ones and then flags, and never a bit of a flushed frame.
A frame that had no bit composed leaves no abort.


Switch
======

The switch has five ports. Ports 0 to 3 are degrees 1 to 4 and port 4 is the
host. It keeps frames as 64-byte cells in four 256x64 SRAMs, 128 cells in all.
The queue manager holds the free list, the cell links and 29 egress queues in
flip-flops. Queue 7\ *p* + *c* belongs to channel *c* of degree port *p*, and
queue 28 to the host.

Forwarding
----------

The destination of a frame from a degree is the forwarding entry 7\ *p* + *c* of
its ingress port *p* and channel *c*, which names an egress port and channel and
has an enable bit. A host frame names its destination in ``host_in_tdest`` on
its first beat, with the port in bits 5:3 and the channel in bits 2:0. For the
host as destination the channel is ignored. A frame sent to the host carries
its source port and channel in ``host_out_tid``. A frame may return to the
degree that it came from.

Admission
---------

The queue manager decides on a frame at its first cell. It drops the whole
frame and counts it under the first of these rules that applies:

#. No route. The forwarding entry is disabled, or the destination does not
   exist (a port above 4, or a degree channel not below ``CHANNELS``).
#. Queue limit. The destination queue's count plus 2 exceeds the queue's limit.
   The count is the cells queued plus the cells reserved by open frames bound
   for that queue.
#. No cells. Fewer than 2 free cells are unreserved.

While every cell of the buffer holds data, an admission from a degree waits until
a cell is freed and is then decided by these rules. The degree's later frames
wait in its receive ring, and a frame that finds the ring full is counted in
RX_DROPS.

When no rule applies, the queue manager reserves 2 cells for the frame and adds
them to the destination queue's count in the same cycle. Each arriving cell
takes one of its frame's reserved cells. Every frame, one cell long or two,
takes an admission request at its first cell and a final request at its end. At
the final request a frame that ends good joins its queue. A frame that ends in
its first cell releases the reserved cell that it did not use within 56 cycles
after its degree's receive port takes the word with the last bit of its closing
flag, or 10 cycles after its last beat at ``host_in``, when no earlier frame
waits ahead of it in the receive ring or the switch. A frame for the same queue
that is decided in between still sees both cells in the count. A frame that ends
bad frees its cells and its reservation at once and is counted as bad. Because
every open frame holds a reservation for its largest size, every admitted frame
can complete and the buffer cannot deadlock.

The host ingress never drops a frame for lack of cells. Its admission request
waits in the queue manager until 2 cells stay unreserved after every admission
decided ahead of it, and ``host_in_tready`` is low while the next beat at the
pins starts a frame and fewer than 2 cells are unreserved. A frame already under
way goes on, because its cells are reserved. A host frame for a full queue or
without a route is accepted and dropped, so the host stream never waits behind
one slow queue. A host frame
of fewer than 4 bytes or more than 128 bytes is dropped as bad. Frames from a
degree are never too long, because the partition drops them.

The host input stream is registered at its pins in a register slice, a beat
register and a skid register, with ``host_in_tready`` driven from a register.
The slice stands under the pins in the east column, and the port's beat FIFO
stands beside the cell writer that takes its head beat. Without the slice the
FIFO's head register, which takes a beat straight from the pins when the FIFO is
empty, could stand near neither end: at the writer the host inputs missed their
port budget by 0.443 ns, and at the pins its enable from the writer missed by
0.726 ns (runs pointsman_osc-route-4 and pointsman_osc-groute-6). The slice adds
one cycle to the host ingress and passes a beat every cycle.

The queue limits keep a slow or stalled egress (a DCC, or the host with
``host_out_tready`` low) from taking the whole buffer. Their reset values and
the drop counters are listed in the interface document, section Top registers.

Egress
------

The egress of a degree serves its channels round robin, and sends the second
cell of a frame that it has started before any other channel's first cell. A
channel takes part when the frame at the head of its queue is complete and the
channel holds a credit. The egress reads a whole cell into a staging buffer and then sends it on
consecutive cycles. A frame at a queue head whose channel has no transmit slot
(its ``txq_open`` bit low) is discarded and counted before its first cell is
sent, except on a data communications channel, whose bit falls only while it
lends its cell, so that its frames wait. A frame already started is sent in full, and the partition discards it if
the channel has closed. The host egress serves its
one queue in order. A cell returns to the free list when its last beat has been
read for egress, or when its frame is discarded.

The four banks give 4 x 64 = 256 bits per cycle. Ingress at full rate is
4 x 16 + 32 = 96 bits per cycle and egress the same, so the bank schedule must
sustain 75% use with every port busy.

Short frames do not reach line rate. A frame of *L* bytes takes *L* + 5 octets
on the line with one closing flag. At one word per cycle, as the testbench drives
the line, the payload carries 1.93 octets a cycle, so a degree carries one frame
every (*L* + 5) / 1.93 cycles each way, one in 4.65 cycles at 4 bytes (4.79 at
the line's 155.52 million words per second). Every
frame of up to 64 bytes is one cell, and every cell takes one window of the bank
schedule, two queue-manager requests at ingress (admission and the final cell)
and a pop and a free at egress. A degree egress decides every 8 cycles, a degree
ingress owns one window in 16 plus those that their owners leave, and the queue
manager takes one ingress request a cycle from all five ports. With every degree
busy both ways the egress slot and the queue manager's requests each allow
0.125 frames a cycle per degree, which is line rate only for frames of 11 bytes
or more. The ingress is promised only one window in 16 (0.0625 cells a cycle),
and with the host looping 64-byte frames at full rate the queue manager leaves
0.109 frames a cycle per degree, so receive holds line rate only from 13 bytes.
Transmit reaches 0.58 to 0.97 data words per payload slot with frames of 4 to 10
bytes, and on receive the partition's ring fills and drops short frames. The
partition's credit loop limits short frames too. A one-beat cell is refilled
about 25 cycles after it is read, so 4-byte frames would need about six credits
on a channel that owns the calendar. Five credits (at ``PAYLOAD_CHANNELS`` = 1)
allow about 0.80 of line rate whatever the switch does. From 2 payload channels
on such a channel holds up to 8 credits, and the switch's 8-cycle decision slot
sets the limit instead (0.5770 to 0.6661 at 4 and 5 bytes). A schedule that
carries 4-byte frames on every degree both ways needs about 1.72 cell operations
a cycle (3.72 with the host at full rate): cells striped from a bank chosen by
the cell number, up to four windows started a cycle, four free lists and a
second request path in the queue manager. It was estimated at 3,000 to 4,000
cells at the top, which the top's outline cannot hold at 64%. One request for
admission and the final cell of a one-cell frame would halve the degrees'
requests and make the second request path unnecessary. Neither is built, and the
miss is listed.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 32

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - port ``clk``
     - 6.25 ns, 50 ns in mode ``scan``
     - core clock, free-running
   * - ``clk_axi``
     - divide-by-2 register in ``clock_divider``, then ``clock_mux``
     - 12.5 ns
     - synchronous to ``clk``. In test mode the mux selects ``clk``.
   * - ``clk_axi_out``
     - output port ``clk_axi_out``
     - 12.5 ns
     - ``clk_axi`` forwarded to the CPU subsystem. The AXI4-Lite port is timed
       against it.
   * - ``tck``
     - port ``tck``
     - 50 ns
     - asynchronous to the others

The ``clk`` and ``clk_axi`` domains exchange data without synchronizers, because
the two clocks are synchronous and every path between them is timed. The TAP
exchanges the BIST start, clear and status with the ``clk`` domain through
``sync_2ff`` synchronizers, with handshakes that a reset of either side alone
cannot turn into a command. The design has no clock gates: every register is
clocked by the tree and holds its value through its enable, and the layout flow
keeps the kit's clock gate cells out. The statement of work asks for clock
gating, so this is a listed miss. The clock trunks above the leaf buffers are
routed at double width and double spacing. A tree buffer that drives more than
400 um of net keeps the trunk's drive strength after the tree's setup repair,
which may resize the tree.


Resets
======

The block has three resets: ``rst_n`` for the core domain, ``rst_axi_n`` for the
AXI domain and ``trst_n`` for the TAP. Both ``rst_n`` and ``rst_axi_n`` are
sampled by ``sync_2ff`` synchronizers in the free-running ``clk`` domain, so
they take effect on ``clk`` edges in both directions, and ``clk`` must run while
they are asserted. The core reset is then a register in the ``clk`` domain. The
partitions receive it from a top register and synchronize it again with their
own ``reset_sync``.

Across the ``clk``/``clk_axi`` boundary the receiving side is blocked one cycle
before the sending side goes into reset, and it is unblocked only after the
sending side has left reset. For the AXI reset, the core side raises
``axi_block``, the AXI domain enters reset one ``clk`` cycle later, and on
release the AXI domain leaves reset before ``axi_block`` falls. For the core
reset, the AXI side stops waiting for the core in the same way and completes an
access that it has accepted with SLVERR.

The clock divider runs while either synchronized reset is released and stops
while both are asserted. It starts and stops only in its low phase, so
``clk_axi_out`` never carries a short pulse, and a reset of one domain never
stops the other domain's clock. ``trst_n`` resets the TAP's flip-flops directly,
because the TAP is a domain of its own.

No port accepts a transfer while the logic behind it is in reset. The interface
document lists what each port shows in reset.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 12 44 12 32

   * - Reset
     - Effect when asserted alone
     - Minimum
     - Why the minimum suffices
   * - ``rst_n``
     - Partitions, switch, queue manager, top registers, register bus and BIST
       controller go to their reset state. Every frame in the block is lost and
       the configuration returns to its reset values. Degree transmit stops
       (``tx_valid`` low) and received words are ignored. Both host streams stop.
       The AXI domain keeps running and answers SLVERR for the core. The clock
       divider keeps running. The TAP is unaffected, but its BIST status reads
       idle once the core is reset.
     - 16 ``clk`` cycles
     - The longest chain that the assertion must pass is six cycles: two
       synchronizer stages, the block on the AXI side, the core reset register, the top
       register to the partitions and the partition's datapath reset register.
       The partitions' ``reset_sync`` asserts without a clock. Registers
       without a reset hold only data qualified by reset valid bits. Sixteen
       cycles leave ten cycles of margin and make sure that the pin is seen at
       two or more consecutive ``clk`` edges. A reset that arrives during a
       memory test reaches the BIST controller, the partitions and the switch
       eight cycles later, once the controller has run its exit sequence, so
       that chain takes about fourteen cycles and still fits.
   * - ``rst_axi_n``
     - The AXI4-Lite slave goes to its reset state. An access in flight is
       abandoned without a response. A write that had already reached the core
       domain completes there. Traffic, counters and configuration are
       unaffected. ``irq`` is low during the reset.
     - 16 ``clk`` cycles
     - Assertion takes four cycles: two synchronizer stages, ``axi_block`` and
       the AXI reset. When both resets are released together the divider needs
       up to two cycles to start in its low phase, and the AXI domain then sees
       two ``clk_axi`` edges (four ``clk`` cycles) before it leaves reset, ten
       cycles in all. Sixteen cycles cover both with margin.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected and its BIST
       control cleared. A test in progress is stopped through the full exit
       sequence described under Test. The fail flags keep their values. Core
       and AXI domains are unaffected.
     - 2 ``tck`` cycles
     - The TAP's flip-flops reset at once. The start level falls with them and
       reaches the core through a two-stage synchronizer within three ``clk``
       cycles (19 ns), well inside the 100 ns of the pulse.

The release latencies are fixed, counted in rising ``clk`` edges from the first
edge that samples the pin high. After ``rst_n`` rises, every degree raises
``tx_valid`` at the 13th edge and ``host_in_tready`` rises at the 11th. After
``rst_axi_n`` rises together with ``rst_n``, the AXI4-Lite ready signals rise at
the 8th edge; after ``rst_axi_n`` rises alone, at the 8th or 9th edge, whichever
is a rising edge of ``clk_axi``. The TAP leaves Test-Logic-Reset at the first
``tck`` edge after ``trst_n`` rises. These figures follow from the register
chains above. They are stated so that the four degrees start transmitting in the
same cycle after every core reset and each chain can be checked to the cycle,
the AXI chain to one cycle where ``rst_axi_n`` is released alone.

After ``rst_axi_n`` rises, an AXI4-Lite master may start an access at the first
``clk_axi`` edge. The slave raises its ready signals once its domain has left
reset, and a master that holds its valid signals, as the protocol requires, is
served. A core register or partition that is still in reset answers SLVERR and
never leaves an access hanging.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting
   * - ``func``
     - ``test_mode`` low. ``clk`` at 6.25 ns, ``clk_axi`` at 12.5 ns, ``tck``
       at 50 ns.
   * - ``scan``
     - ``test_mode`` high, ``scan_en`` free, ``clk`` at 50 ns, so both shift and
       capture are timed. The AXI clock mux selects ``clk``, the reset
       synchronizers are bypassed (each domain's reset follows its pin).
   * - ``mbist``
     - Functional clocks. The memory BIST controller drives every SRAM through
       its BIST port.


Test
====

Scan
----

Every flip-flop except those of the TAP and the clock divider is on a scan
chain. Each partition has eight chains, entering on its west edge and leaving on
its east edge through a lockup latch. The top threads chain *k* from
``scan_in[k]`` through degrees 1 to 4 and then through its own flip-flops, from
degree 4's east edge westward, to ``scan_out[k]`` on the west edge. The top's
chains end without a lockup latch, because the tester strobes ``scan_out`` and a
latch would leave the pin only half a period. Scan insertion adds the lockup
latches, and the RTL itself contains no latch.

The divider's flip-flop sources ``clk_axi``, so the clock tree clocks it about
2 ns ahead of the others to align the divided clock. On a chain it would break
the port skew limit of the scan mode (2.04 ns against 1.5 ns in the trial
sign-off of run pointsman_osc-route-1). In test mode ``clk_axi`` is replaced by
``clk``, so the divider takes no part in a scan test. The tree builder hangs that
flip-flop on a trunk net, whose slew at its far end was 287 ps at the typical
corner against 150 ps (run pointsman_osc-signoff-4), so the flow gives it a
buffer of its own beside it, 1.42 ns ahead of the earliest leaf at the slow
corner in the final layout.

Memory BIST
-----------

The memory BIST controller runs March C- on all 16 SRAMs at once at 160 MHz
(20 from 2 payload channels on) through their BIST ports, with an all-zeros background and its complement.
The March elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0)
and up(r0), so each background takes 10 x 256 = 2,560 accesses and a test
5,120, about 5,140 ``clk`` cycles (32 us) with its entry and exit. A TAP instruction starts it, and its
status can be read through the TAP and through the AXI4-Lite port.

While a test runs, the datapaths of the partitions and of the switch are held
in reset (``bist_hold``), and AXI4-Lite accesses to them answer SLVERR. Each
wrapper compares the read data with the expected background and keeps a sticky
fail flag. The two transmit SRAMs of a partition share one flag, so BIST_FAIL
keeps its 16 bits. The command reaches every SRAM after exactly three register stages
from the controller. The datasheet requires both memory enables to be low in the
cycle before and after each change of ``A_BIST_EN``. The sequence is:

#. Raise ``bist_hold``.
#. Keep both enables low for two cycles, then raise ``A_BIST_EN``.
#. Keep both enables low for two cycles, then run the March elements.
#. Keep both enables low for two cycles, then lower ``A_BIST_EN``.
#. Keep both enables low for two cycles, then release ``bist_hold``.

A TAP reset or the removal of the start command during a test runs the same
exit (steps 4 and 5), so no enable changes with ``A_BIST_EN``. The datapath
leaves reset only after ``A_BIST_EN`` has been low for two cycles, so no stale
cell pointer survives a test. A test leaves the partitions and the switch as a
core reset does. Their registers return to their reset values, and you must
configure them again. The fail flags and the BIST status are kept.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 22

   * - Instance
     - Macro
     - Wrapper
     - Use
   * - ``u_rx_ram0``, ``u_rx_ram1`` in each partition
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``sram_256x32``
     - receive cells, 2 KB a degree
   * - ``u_tx_ram`` in each partition
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``sram_256x32``
     - transmit cells, 1 KB a degree
   * - ``u_tx_ram1`` in each partition, from 2 payload channels on
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``sram_256x32``
     - transmit cells 16 to 31, 1 KB a degree
   * - ``u_buf_ram0`` to ``u_buf_ram3`` in the switch
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``sram_256x64``
     - switch cell buffer, 8 KB

At the slow corner the macro's read data leaves 5.1 to 5.4 ns after its clock.
At the worst case 6.25 - 5.4 - 0.19 (uncertainty) - about 0.2 (5% derate) leaves
about 0.45 ns, so each wrapper captures the read data in a register placed at
the macro's pins, and read data is valid two cycles after the read enable. The
SRAM clock pins are fed about 0.3 ns ahead of those registers (estimate).
``A_DLY`` is tied to 1, the bit masks are all ones, and ``A_CLK`` and
``A_BIST_CLK`` share one clock net, so the BIST read path is timed like the
functional one. The wrappers ``sync_2ff``, ``reset_sync``,
``clock_divider`` and ``clock_mux`` hold every other cell that needs special
handling.


Floorplan
=========

Die size
--------

The die is derived from both utilizations. Utilization is the cell and SRAM
area over the core, 62% in the partition and 64% at the top, where the top's
core excludes the partitions' outlines. A cell is taken at about 20 um².

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - partition
     - 25,000 x 20 um² = 0.50 mm² of cells and 3 x 416.64 x 118.78 um =
       0.15 mm² of SRAM, so 0.65 mm² / 0.62 = 1.05 mm², an outline of
       0.76 mm by 1.38 mm (estimate)
   * - top's own area
     - 27,000 x 20 um² = 0.54 mm² of cells and 4 x 784.48 x 118.78 um =
       0.37 mm² of SRAM, so 0.91 mm² / 0.64 = 1.43 mm² (estimate)
   * - core
     - 4 x 1.05 + 1.43 = 5.62 mm², at 2:1 a core of 3.35 mm by 1.68 mm
       (estimate)
   * - die
     - about 3.4 mm by 1.7 mm with the core margin (estimate)

The floorplan script computes these figures from the synthesized cell areas, and
the floorplan check compares the placed utilization with the targets.

The first synthesis replaced these estimates. The partition is built in an
outline of 917.28 um by 1,598.94 um (1.47 mm²), its core sized for 62.3%, and
the top in a die of 4,202.88 um by 2,101.68 um (8.83 mm²), its core sized for
64.5%. Both stay within the specification's tolerance of 62% and 64%, and the
half point above them keeps each outline, rounded to whole rows and sites,
within its die area goal. These outlines went to chip integration with release
1.1, so the floorplan now takes each die from the level's settings and measures
the utilization inside it. The transmit changes for the line rate and the
repairs of release 1.3 added cells, and the floorplan utilization stands at
63.1% in the partition and 65.1% at the top, outside the tolerance of one
point; both misses are listed, because the die area goals leave no room to
restore the targets. The partition's width sets how the top's own area
divides between the switch band below the partitions and the east column beside
them. At 950.88 um the column was 252 um wide and too narrow for the host output
buffer's wiring. At about 915 um the column is about 400 um wide and the band
about 470 um high, and both route (runs pointsman_osc-groute-2,
pointsman_osc-groute-5 and pointsman_osc-route-6).

.. list-table:: Measured sizes of the release 1.3 layouts (runs osc_degree-signoff-21 and pointsman_osc-signoff-15)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``osc_degree``
     - ``pointsman_osc``
   * - cells after synthesis
     - 38,682
     - 70,722
   * - flip-flops
     - 7,597
     - 16,154
   * - cells after routing, without fill
     - 47,190
     - 90,879
   * - standard-cell area after routing
     - 860,564 um²
     - 1,726,325 um²
   * - utilization at the floorplan, placed, routed
     - 62.4%, 67.3%, 69.85%
     - 64.9%, 69.8%, 73.32%
   * - die
     - 1,466,676 um²
     - 8,833,109 um²

Top
---

The die is a 2:1 rectangle with its long side north. A strip about 20 um high
along the north edge holds the port buffer of every north pin. The degree line
words pass from these buffers straight to the partitions' port registers,
without a top register. The four partitions stand in a row below the strip,
with plain channels of 40 um between them. A channel holds no cells. Degree *d*'s
pins lie directly above its partition.

East of degree 4 a column of about 400 um holds the host output buffer and the
host input's register slice at the top, under their pins, in a region that takes
their registers and the cells that feed them alone, sized for 45% density (about
400 um by 300 um). The host tready inputs enable these registers, so they must
stand within the port budget of the pins. The region holds them during placement
only and is released after detailed placement, so that the clock tree's buffers
for its 2,300 cells stand among them. Kept, it pushed those buffers into one row
along its lower edge, whose supply rail and cell pins went over their
electromigration limit (run pointsman_osc-route-8). The reset synchronizers of ``rst_n``
and ``rst_axi_n`` stand in small regions beside their pins on the west edge,
because each pin has one core period to reach its synchronizer's first stage.
The reset nets get buffer trees by location after global placement: the loads
are split into groups of up to eight, each with a buffer at its centre, level
by level up to the driver, and the loads beside the driver get a buffer of their
own, so that no register waits behind a chain of buffers. The rest of the column is open to the switch logic. The
206 host and AXI4-Lite pins need about 0.2 mm of edge at a pitch of 1 um, so they
may extend west over degree 4, east of that degree's own pins.

The switch band runs along the south edge, about 470 um high. The ingress and egress
datapaths and the queue manager lie next to the partitions' south edges. The four
256x64 SRAMs (3.14 mm together) stand in a row on the south edge with their pins
facing north (orientation MX, DEF FS), 208 um apart. A packet path therefore
runs from a partition's south edge through the switch logic to the SRAM pins
without crossing an SRAM. Stacking the SRAMs in two pairs at the band's middle
crowded every degree's cells into the middle 1.7 mm and overflowed there (run
pointsman_osc-groute-4). The west edge carries clocks, resets, scan and TAP on
its lower part, beside the switch band.

Partition
---------

The framers lie at the north of the partition, the HDLC engines in the middle
and the three SRAMs in a column at the south-west. A 256x32 macro measures
416.64 um by 118.78 um, a 256x64 macro 784.48 um by 118.78 um, and both have
all their signal pins on Metal2 along one long edge, the south edge in R0. The
column is built from the south edge up:

#. ``u_rx_ram0``, mirrored (MX) so that its pins face north.
#. A logic strip of about 120 um for the receive buffer's registers.
#. ``u_rx_ram1`` in R0, its pins facing south into the same strip.
#. ``u_tx_ram``, mirrored (MX), its pins facing north into the HDLC engines.

Every pin edge thus faces logic, and the column is 3 x 118.78 + 120 = about
480 um tall. The packet, register and BIST pins and ``clk``, ``rst_n``,
``test_mode``, ``scan_en`` and ``irq`` lie on the south edge east of the column.
``scan_in`` is on the west edge and ``scan_out`` on the east edge. Every
partition port is registered inside the partition.


Routing and power
=================

The partition routes signals on Metal1 to Metal5. Its supply grid uses Metal5
and TopMetal1, and its supply pins are its TopMetal1 straps, which run
east-west. Metal5 straps cross the Metal4 supply pins of the SRAMs at both
levels.

The top routes signals up to TopMetal1. TopMetal2 carries power only, as
north-south strap pairs over the whole die, each strap 26 um wide with 6 um
between the two rails, a pair about every 106 um. A tap's strap carries its share
of the current north and south from the tap. At 1.25 times the peak workload's
power the strap beside the east tap carried 125.5 mA, over the 123.2 mA that a
22 um strap allows (run pointsman_osc-signoff-13), because 70% of half the limit
is 5.6 mA per um. At 26 um it carries 125.8 mA against 145.6 mA (run
pointsman_osc-signoff-14). The
TopMetal1 straps of both levels are 4 um wide, because those beside a tap carry
the current out to the neighbouring TopMetal2 straps (14.9 mA against 10.5 mA
allowed at 2 um, run pointsman_osc-signoff-3). The Metal4 feeds of both levels
stand at 36.48 um, so that no cell rail between two feeds carries more than its
limit; the partition's stood at 72.96 um until run osc_degree-route-9, and a
rail beside the SRAM ``u_tx_ram`` then brought 1.018 times its limit through a
cell's pin finger. The top's own TopMetal1 straps run
east-west and join the partitions' straps across the channels, so each strap
line runs the width of the die and every TopMetal2 strap lands on it through
TopVia2. The supply enters at five TopMetal2 taps per rail along the die's
east-west centre line. TopMetal2 lines wider than 5 um keep 5 um apart where
they run side by side for more than 50 um. This holds for strap pairs too,
which run the full height of the die.

The IR-drop limit is 2% of the supply at 1.25 times peak power. The two levels'
drops add, so each level's run is held to 0.8% at the peak workload's power
(1.0% at 1.25 times). The partition's run is fed at its TopVia2 landing points,
and the top's run sees the partitions as loads at those points. Current that
flows along a partition's TopMetal1 from one landing point to another, or
across a channel into the next partition, belongs to neither run. A flat run of
the whole grid, with the five taps per rail as its only sources, therefore
checks the 2% limit as well.

Electromigration is checked on every supply wire and via against 70% of half the
LEF DC limit, at 1.25 times the peak currents, over both levels, with the
partitions' TopMetal1 straps included.

A routing layer's limit is per um of width. The technology LEF gives each cut
layer's limit as ``DCCURRENTDENSITY AVERAGE`` (0.4 for Via1 to Via4, 1.4 for
TopVia1 and 10 for TopVia2), which LEF defines per um2 of cut. The SG13G2
process specification (section 2.15, Maximum Current Densities) lists the same
numbers in mA per via, for 11 years at 105 C, and the LEF copies them. The
check therefore reads a cut layer's value per cut and shares a via's cuts among
the solver's segments that meet it. The halving covers the product's 20 years
at 125 C. Read per um2, a Via1 cut of 0.19 um by 0.19 um would be allowed
0.014 mA before the margins, and the worst via at 1.25 times peak would be a
four-cut Via1 stack in the top's north-east corner at 12.9 times its limit
(0.26 mA against 0.020 mA, runs pointsman_osc-signoff-3 and
osc_degree-signoff-6). Under the per-cut reading the same via is at 0.47.

Peak power is the power of the bench's workload (``test=workload``) in its
peak window. All degrees run at line rate both ways and every channel carries
back-to-back 64-byte all-ones frames, the section and line DCCs included. The
calendars give the payload channels every payload word, each degree's payload
channels are forwarded to the same channels of the next degree (degree 4 to
degree 1), the DCCs go to the host and back, and the host stream loops 64-byte
frames through the switch at 32 bits per cycle both ways. A DCC carries only
its few overhead bytes in each line frame, so none of its frames ends during the
run, but a frame waits for every DCC in both directions throughout the window.

The window opens 2,000 cycles after the host loop joins the lines and lasts four
rows (8,640 cycles, 54 us), so that it holds the overhead columns of every line
in their share. The run prints its bounds in ns as the figures ``peak_start_ns``
and ``peak_end_ns``, and the sign-off power of both levels is the average over
the window alone. The wait for frame, the host's prefill and the drain around it
are left out. The run fails when the window is not at peak (Pointsman-OSC
verification plan, section Bench runs).


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Figure
     - Derivation
     - Result
   * - partition outline
     - see Die size
     - 0.76 mm x 1.38 mm (estimate)
   * - die
     - see Die size
     - 3.4 mm x 1.7 mm (estimate)
   * - partition SRAM column
     - 3 x 118.78 um + 120 um
     - about 480 um of 1,380 um
   * - switch bank bandwidth
     - 4 x 64 bits against 96 bits in and 96 bits out
     - 192 of 256 bits per cycle (75%)
   * - receive ring
     - ``CHANNELS`` x 4 cells
     - 28 of 32 cells at ``PAYLOAD_CHANNELS`` = 5
   * - switch reservation
     - 29 open frames (4 x 7 + 1) x 2 cells
     - 58 of 128 cells, 70 left for complete frames
   * - transmit rings
     - ``CHANNELS`` x ``TX_RING_CELLS`` cells at 1, the table's largest shares
       from 2 on, see Transmit
     - 15 of 16 cells at 1, at most 22 of 32 from 2 on
   * - SRAM read margin
     - 6.25 - 5.4 - 0.19 - about 0.2 ns
     - about 0.45 ns
   * - transmit start margin
     - a full cell drains in 32 cycles or more, a started cell completes
       within 16
     - 16 cycles or more
   * - receive stamp latency
     - fixed by the framer pipeline
     - 3 cycles (5 allowed)
   * - memory BIST
     - 10 accesses x 256 words for each of two backgrounds, plus entry and
       exit
     - about 5,140 cycles
