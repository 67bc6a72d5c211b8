============================================
Pointsman-OSC release 2.0 switch schedule
============================================

This is the plan of release 2.0, which is to carry every frame length from 4 to
128 bytes at line rate. None of it is built. The design in the specification and
the interface is that of release 1.3, and where this plan differs from them, they
describe the RTL. A first RTL of the plan and its figures are kept apart from the
design (run record release-2.0-rtl-1), because the top does not route on its
outline yet.

Transmit cells and credits
==========================


The transmit SRAM holds a pool of 16 cells that every channel of the degree
shares. Beat *b* of pool cell *k* is SRAM word 16 x *k* + *b*. A cell is placed
in the lowest free cell of the pool. Each channel keeps the cells that it holds
in a ring of ``TX_CREDIT_LIMIT`` (8) slots, in the order in which they arrived,
and each slot keeps the number of the cell that it was given. The partition
frees a cell when its last beat has been read and sends one release pulse for
it.

The switch decides how many cells each channel may hold, and it spends one
credit for every cell that it starts and gets one back with every release pulse.
Each data communications channel may hold 2 cells, one frame of the largest
size. The other 12 cells belong to the payload channels. Each payload channel
whose ``txq_open`` bit is high has 2 cells of its own, and the cells that the
open payload channels leave are spare (``12 - 2 n`` with *n* of them open, so 10,
8, 6, 4 or 2). A payload channel whose own cells are all in use may take a spare,
up to 8 cells in all, and its next release returns the spare, so a channel keeps
a spare only while its own cells are all in use. A cell starts only while the
cells that all channels hold, spares included, stay within the 16 of the pool.
When a commit changes *n*, a channel that holds more than it may now hold takes
no cell until it holds fewer, and a channel that opens waits for cells to be
released where the pool is full.

A channel's own cells hold one frame of the largest size, so a channel never
waits for cells that another channel's frame holds. A frame that has cells in the ring always
completes, because its channel drains its ring in order whenever it has slots.
No frame waits for another channel, so the pool cannot deadlock, and a channel
that has released its cells always gets them again.

The switch starts a cell only after the previous cell to the same degree has
been sent, and it paces the cells by length, because the transmit SRAM has a
single port that the line's reads also use. Each cell owes 2 cycles for each of
its beats and the debt falls by one every cycle. A cell of *b* beats starts only
while the debt plus *b* is at most 28, and both cells of a frame follow this
rule. The beats wait for the port in a write queue of 16 beats. The reads take
every other cycle while writes wait, so the queue drains by a beat at least
every second cycle, the debt is at least twice the beats that wait, and a cell
that starts at a debt of *d* leaves at most (*d* + *b*) / 2 = 14 beats waiting
when its last beat arrives. The reads give way only while 15 beats wait, which
the pacing never reaches, and the testbenches assert that the queue never holds
more than 15. One-beat cells may start every second cycle, a one-beat cell may
follow a 16-beat cell of another channel as soon as that cell has been sent, and
a second 16-beat cell follows the first 20 cycles after its start.

A freed one-beat cell is refilled within 19 cycles of its read, on the longest
path: the release pulse through its registers on both sides (3 cycles), up to 2
cycles to the egress's next decision, the first beat from the egress's staging
buffer to the partition (2 cycles), and the write (up to 2 cycles), with up to 10
cycles for the egress to pop the cell and read it from its bank when it was not
staged (see Bank schedule). The egress keeps the head cell of the channel that it
will serve next in its staging buffer while that channel waits for a credit, so
the pop and the bank read fall outside the loop whenever one channel runs on
short frames. The time from a frame's last read to the line's need for the next
frame is the FCS, the flag and one prefetched beat, 4.5 of the channel's slots.
The cells that a channel needs are the cells of one frame plus those that its
slots drain in the rest of the loop. The section Line rate gives that need for
every calendar of the rate runs and every value of ``PAYLOAD_CHANNELS``, against
the cells that the channel may hold.

At the partition's cell port, the next cell to the same degree starts after the
last beat of the one before, and a cell of *b* beats starts only while the debt
plus *b* is at most 28. A data communications channel holds at most 2 cells.
Each open payload channel (``txq_open`` bit high) has 2 cells of its own, and
while they are all in use it may take one of the 12 - 2 *n* spare cells, up to 8
cells in all. Its next release returns the spare. The partition keeps up to 8
cells for a channel.

Admission
=========

A one-cell frame from a degree takes one request. Each degree ingress holds two
cells that the queue manager has lent it, writes a cell that is both the first
and the final cell of its frame into one of them, and then asks the queue
manager to decide on the frame and queue it in the same step. The rules above
apply unchanged at that step. A frame that is admitted keeps the lent cell and
joins its queue, a frame that is dropped returns it, and the queue manager lends
the ingress a new cell in either case. Every other frame takes a request at its
first cell (admission), one at its second cell if it has one, and one at its end.
A host frame always follows that order.

The queue manager takes up to two ingress requests a cycle from two different
ports, and decides the second on every count that the first leaves (the free
cells, the reservations and the queue counts), as if it had come one cycle
later. The first is the request of the lower port number. The eight lent cells count
as free in FREE_CELLS, but the third rule leaves them out, so a frame is dropped
for lack of cells while fewer than 10 free cells are unreserved.

FREE_CELLS counts the eight lent cells as free. The host ingress starts at most
one frame every 4 cycles: ``host_in_tready`` is also low while the first beat of
a frame waits until 4 cycles after the first beat of the frame before, so a frame
of 13 bytes or more (4 beats) never waits for that rule, and the stream carries
one beat a cycle.

Egress
======

The egress of a degree serves its channels round robin and decides every second
cycle. A channel takes part when the frame at the head of its queue is complete
and the channel holds a credit for its next cell (see Transmit cells and credits). The
egress reads a cell into a staging buffer and sends it on consecutive cycles,
paced as that section gives. A frame at a queue head whose channel has no
transmit slot (its ``txq_open`` bit low) is discarded and counted before its
first cell is sent. A frame already started is sent in full, and the partition
discards it if the channel has closed. The host egress serves its one queue in
order and also decides every second cycle. A cell returns to the free list when
its last beat has been read for egress, or when its frame is discarded. The queue
manager takes up to two pops a cycle, from two different egress ports.

Bank schedule
=============

Cell *c* stands in bank *c* mod 4, and word *w* (0 to 7) of the cell is at
address 8 x (*c* div 4) + *w* of that bank. A word holds two beats, the first in
bits 63:32. The queue manager keeps a free list for each bank and lends and hands
out cells from the banks in turn, skipping a bank that has no free cell, so the
cells of every port spread over the banks.

A client reads or writes one half cell at a time, in a window of one to four
words. A bank serves a window in bursts of one or two words on consecutive
cycles, one burst at a time, and can start a new burst in the cycle after the
last word of the one before, so up to four bursts start in a cycle. The clients
are the five ingress ports and the five egress ports. A client has one window at
a time, and its words are read or written in order. No port owns a share of a
bank. Each bank chooses the next burst by priority: the degree ingresses first,
then the degree egresses, then the host ingress and the host egress, and in
round robin within each group.

The priorities bound the waits that the line rate depends on. A degree ingress
waits at most for the burst in progress and one burst of each other degree
ingress, 8 cycles, while its partition's receive ring and the ingress's buffers
hold at least 4 cells, 18 cycles of the shortest frames. A degree egress waits at
most 2 + 4 x 2 + 3 x 2 = 16 cycles, once for each burst. The host ports wait
without a bound, because their streams have flow control, and the line rate
tables show the banks' margin that they use.

The schedule was chosen for short frames. In release 1.2 a window took all four
banks on four consecutive cycles, so one window started a cycle whatever its
length, and the egress of a degree decided every 8 cycles. Random 4-byte frames
on every degree with the host at full rate need 2.2 window starts a cycle, and
a degree egress 0.21 decisions a cycle.

Line rate
=========


A frame of *L* bytes takes 8 (*L* + 4) + 8 bits on the line with its FCS and one
closing flag, and all-ones data adds one stuffed bit for every five data bits.
Random data is taken without stuffing, which gives the most frames a cycle. At
one word per cycle, as the testbench drives the line, the payload carries 1.933
octets a cycle. Each degree carries its frames at that rate in both directions.
The host stream carries one beat a cycle both ways, and a beat that starts a new
frame waits until 4 cycles after the first beat of the frame before, so the host
carries 32 bits a cycle with frames of 13 bytes or more, and one frame every 4
cycles below that (8 to 24 bits a cycle at 4 to 12 bytes). The statement of work
gives the host stream no frame rate, and this is the rate that the tables call
full.

Every cell takes one or two windows (one for each 32 bytes or part), one bank
access for every 8 bytes or part, a free-list take at ingress, and a pop and a
free at egress. The tables give the demand a cycle for every frame length from 4
to 128 bytes, all-ones and random data, against what the design provides. The
first gives the worst length of each resource and the second a few lengths in
full. The third gives, for every calendar of the rate runs at each value of
``PAYLOAD_CHANNELS``, the most cells that one channel needs (see Transmit cells and
credits) and the spares that all open payload channels then take beyond their own
two cells, against the spares that there are, at the length where the spares are
shortest. A calendar whose channels need more spares than there are would leave
idle slots.

.. include:: tables/switch_schedule.rst

The bank accesses are the tightest switch resource (83% with 17-byte random
frames, where the host's five-beat frames fill three words for five beats), and
the transmit SRAM port of a partition is the tightest of all (95% with 125-byte
random frames, as in release 1.2). Every spare cell is taken with
65-byte frames at equal shares of four channels, and with a calendar of five
channels in which one has 60 entries or the channels hold 3, 17, 26, 9 and 9.

Die size
========

Release 2.0 carries the switch schedule for short frames (see Bank schedule and
Line rate), which adds cells at both levels. Its outlines are
derived again by the same method from its own synthesis. The partition's core is
its cell area, with every flip-flop at its scan twin's size, and its SRAM area,
at 62%, in the aspect of the release 1.2 outline, because the SRAM column and
the pin edges set that shape. The top's core is four partition outlines and the
top's own cell and SRAM area at 64%, flip-flops again at their scan twins' size,
in a 2:1 rectangle with the long side north. The plain channels, the north strip
and the SRAMs' keep-out areas lie in the area that the top's 64% leaves free,
because utilization is taken over the core less the partitions' outlines. Each
core is rounded up to whole sites and rows, and the floorplan check allows the
utilization one point either way for that rounding. The floorplan script prints
the east column's width and the switch band's height, which follow from the
partition's width and the die, and the global route of the top judges them. The partitions keep their row beneath the north edge, the pin order
and sides stay, and the five taps per rail stay on the east-west centre line.
Release 1.2 keeps its outlines and stays buildable from its commit for an
integration that takes them. The first RTL of the schedule (run record
release-2.0-rtl-1) gives a partition outline of 935.04 um by 1,632.96 um at
61.9% and a top die of 4,335.84 um by 2,169.72 um at 63.8%. These become the
outlines of release 2.0 only with its final RTL, because its top does not yet
route on them.

.. list-table:: Sizes that the plan changes
   :header-rows: 1
   :widths: 28 40 32

   * - Item
     - Basis
     - Result
   * - switch bank accesses
     - one 64-bit word a bank a cycle against the worst frame length, see Line
       rate
     - 3.31 of 4 accesses a cycle (83%)
   * - transmit SRAM port
     - one access a cycle against the line's writes and reads, see Line rate
     - 0.95 of 1 access a cycle
   * - switch reservation
     - 29 open frames (4 x 7 + 1) x 2 cells and 8 lent cells
     - 66 of 128 cells, 62 left for complete frames
   * - transmit pool
     - the largest channel's need and the other open channels' reserves, see
       Transmit cells and credits and Line rate
     - at most 16 of 16 cells
