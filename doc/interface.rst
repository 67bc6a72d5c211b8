=======================
Pointsman-OSC interface
=======================

This document gives what you see at the ports and registers of both levels,
``pointsman_osc`` and ``osc_degree``. The line format, the HDLC rules and the
switch's admission rules are in the specification, and the port timing budgets
are in the integration notes.

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready pair takes place in a cycle in which both are high.


Top ports
=========

The AXI4-Lite signals and ``irq`` are timed against ``clk_axi_out``, which has
the phase of ``clk_axi``. In mode ``scan`` every port is timed against ``clk``.

.. list-table:: Degree *d* = 1 to 4
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``degd_rx_data``
     - in
     - 16
     - ``clk``
     - received line word, bit 15 first on the line
   * - ``degd_rx_valid``
     - in
     - 1
     - ``clk``
     - a word is present in this cycle
   * - ``degd_tx_data``
     - out
     - 16
     - ``clk``
     - transmitted line word, held while ``degd_tx_ready`` is low
   * - ``degd_tx_valid``
     - out
     - 1
     - ``clk``
     - a word is offered. Low only in core reset and during memory BIST.
   * - ``degd_tx_ready``
     - in
     - 1
     - ``clk``
     - the clock-data recovery macro takes the word in this cycle

.. list-table:: Host streams
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``host_in_tdata``
     - in
     - 32
     - ``clk``
     - frame bytes, byte 0 in bits 31:24
   * - ``host_in_tkeep``
     - in
     - 4
     - ``clk``
     - byte enables, bit 3 for byte 0
   * - ``host_in_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``host_in_tdest``
     - in
     - 6
     - ``clk``
     - destination on a frame's first beat: port in bits 5:3, channel in 2:0
   * - ``host_in_tvalid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``host_in_tready``
     - out
     - 1
     - ``clk``
     - the switch takes the beat
   * - ``host_out_tdata``
     - out
     - 32
     - ``clk``
     - frame bytes, byte 0 in bits 31:24
   * - ``host_out_tkeep``
     - out
     - 4
     - ``clk``
     - byte enables, bit 3 for byte 0
   * - ``host_out_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``host_out_tid``
     - out
     - 6
     - ``clk``
     - source of the frame: port in bits 5:3, channel in 2:0 (0 for a frame
       from the host)
   * - ``host_out_tvalid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``host_out_tready``
     - in
     - 1
     - ``clk``
     - the host takes the beat

.. list-table:: AXI4-Lite and interrupt
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axil_awaddr``
     - in
     - 16
     - ``clk_axi_out``
     - write byte address
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - ``clk_axi_out``
     - write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - ``clk_axi_out``
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``clk_axi_out``
     - No write when all zero. Any other value writes the whole word.
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - ``clk_axi_out``
     - write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``clk_axi_out``
     - write response
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - ``clk_axi_out``
     - write response handshake
   * - ``axil_araddr``
     - in
     - 16
     - ``clk_axi_out``
     - read byte address
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - ``clk_axi_out``
     - read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - ``clk_axi_out``
     - read data, 0 with an error response
   * - ``axil_rresp``
     - out
     - 2
     - ``clk_axi_out``
     - read response
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - ``clk_axi_out``
     - read data handshake
   * - ``irq``
     - out
     - 1
     - ``clk_axi_out``
     - interrupt level, driven by a ``clk_axi`` register
   * - ``clk_axi_out``
     - out
     - 1
     - 
     - the AXI4-Lite clock, ``clk`` divided by 2

.. list-table:: Clocks, resets, test and TAP
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 160 MHz, 20 MHz in mode ``scan``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset
   * - ``rst_axi_n``
     - in
     - 1
     - asynchronous
     - AXI domain reset
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``
   * - ``tck``
     - in
     - 1
     - 
     - TAP clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck``
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out


Partition ports
===============

Every partition port is registered inside the partition. All ports except the
scan ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset from a top register, synchronized again inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs, after a lockup latch
   * - ``rx_data``, ``rx_valid``
     - in
     - 16, 1
     - north
     - received line word and its valid
   * - ``tx_data``, ``tx_valid``
     - out
     - 16, 1
     - north
     - transmitted line word and its valid
   * - ``tx_ready``
     - in
     - 1
     - north
     - the line takes the word
   * - ``rxq_valid``, ``rxq_ready``
     - out, in
     - 1, 1
     - south
     - receive cell beat handshake
   * - ``rxq_data``
     - out
     - 32
     - south
     - cell beat, byte 0 in bits 31:24
   * - ``rxq_channel``
     - out
     - 3
     - south
     - channel of the cell
   * - ``rxq_first``, ``rxq_final``
     - out
     - 1, 1
     - south
     - first cell of a frame, last cell of a frame
   * - ``rxq_error``
     - out
     - 1
     - south
     - with ``rxq_final``: the frame is bad and its cells are to be freed
   * - ``rxq_bytes``
     - out
     - 7
     - south
     - bytes in the cell, 0 to 64
   * - ``rxq_last``
     - out
     - 1
     - south
     - last beat of the cell
   * - ``txq_valid``
     - in
     - 1
     - south
     - transmit cell beat, no ready
   * - ``txq_data``, ``txq_channel``
     - in
     - 32, 3
     - south
     - cell beat and its channel
   * - ``txq_first``, ``txq_final``
     - in
     - 1, 1
     - south
     - first cell of a frame, last cell of a frame
   * - ``txq_bytes``, ``txq_last``
     - in
     - 7, 1
     - south
     - bytes in the cell (1 to 64), last beat of the cell
   * - ``txq_release``
     - out
     - 1
     - south
     - one-cycle pulse for each credit that the partition returns or lends
   * - ``txq_release_channel``
     - out
     - 3
     - south
     - channel of the credit, a payload channel whose credits are taken back
       while ``txq_release`` is low, or 0
   * - ``txq_open``
     - out
     - 7
     - south
     - bit *c*: channel *c* has a slot in the active transmit calendar
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1, 1
     - south
     - register request pulse and its direction
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 10, 32
     - south
     - word address (byte offset / 4) and write data
   * - ``cfg_ack``
     - out
     - 1
     - south
     - answer pulse
   * - ``cfg_rdata``, ``cfg_err``
     - out
     - 32, 1
     - south
     - read data, unmapped address
   * - ``bist_hold``
     - in
     - 1
     - south
     - holds the datapath in reset during memory BIST
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - south
     - SRAM BIST controls
   * - ``bist_addr``
     - in
     - 8
     - south
     - SRAM BIST address
   * - ``bist_pattern``, ``bist_clear``
     - in
     - 1, 1
     - south
     - background bit, clear of the fail flags
   * - ``bist_fail``
     - out
     - 3
     - south
     - sticky fail flags: bit 0 ``u_rx_ram0``, 1 ``u_rx_ram1``, 2 ``u_tx_ram``
       and, from 2 payload channels on, ``u_tx_ram1``
   * - ``irq``
     - out
     - 1
     - south
     - interrupt level of the degree

Line words
----------

A received word is taken in every cycle in which ``rx_valid`` is high. A
transmitted word leaves in a cycle in which ``tx_valid`` and ``tx_ready`` are
both high, and ``tx_data`` holds while ``tx_ready`` is low. ``tx_valid`` is low
only while the partition is in reset or ``bist_hold`` is high.

Receive cells
-------------

Each beat of a cell on ``rxq_`` is a valid/ready transfer. ``rxq_channel``,
``rxq_first``, ``rxq_final``, ``rxq_error`` and ``rxq_bytes`` are constant over
the beats of a cell, and ``rxq_last`` marks its last beat. A cell has
``rxq_bytes`` / 4 beats, rounded up. A frame's cells come in order, and cells of
different channels interleave only between cells. A good frame ends with a cell
that has ``rxq_final`` high and ``rxq_error`` low. A frame that turns bad after
one of its cells was sent ends with ``rxq_final`` and ``rxq_error`` high. Such a
cell may carry data, or it is a single beat with ``rxq_bytes`` at 0.

Transmit cells and credits
--------------------------

``txq_`` has no ready. A cell, once started, arrives on consecutive cycles.
Cell starts to one degree are at least 8 cycles apart and are paced by length.
Each cell owes two cycles for each of its beats, the debt falls by one every
cycle, and a cell starts only while less than 6 cycles are owed (see the
specification, section Transmit). The switch starts a cell only while it holds
a credit for the channel, spends one when it starts a cell and gets one with each
``txq_release`` pulse. The partition sends at most one pulse per cycle.

At ``PAYLOAD_CHANNELS`` = 1 the switch holds ``TX_RING_CELLS`` (5) credits for
each channel after reset, and every pulse is a freed cell. From 2 payload
channels on, the switch holds one credit for each data communications channel
and none for a payload channel after reset, and every pulse is a credit that the
partition grants against a free cell of its pool, by the channel's share of the
transmit calendar (see the specification, section Transmit). When a channel's
``txq_open`` bit falls, the switch drops that channel's credits and the partition
counts them back as free.

From 2 payload channels on, a cycle with ``txq_release`` low and
``txq_release_channel`` at a payload channel (2 or more) takes back that
channel's credits, and the switch drops them as when the open bit falls. The
partition sends it when a commit leaves the channel more cells than its share
while some of its credits are unused. It accepts every cell that the switch
started before it saw the request, sends no pulse for that channel in the 17
cycles after the request, and then counts the credits that no cell used as free.
In every other cycle without a pulse, ``txq_release_channel`` is 0.

``txq_open`` follows the active transmit calendar, and its payload bits change
only at a transmit frame start. Bits 0 and 1 are high outside reset at ``PAYLOAD_CHANNELS`` = 1.
From 2 on, bit 0 or 1 falls while its data communications channel lends its cell
to the payload channels (at most about 2,050 cycles), and the switch then keeps
that channel's frames queued. A cell for that channel that arrives within 16
cycles of the fall is kept and sent. When a channel loses its
last slot, the partition flushes its ring, counts each frame that it flushes and
returns the credits. A cell that arrives for a channel whose ``txq_open`` bit is
already low is discarded with the rest of its frame, the frame is counted once
as flushed, and the credit is returned. The switch looks at ``txq_open`` only
before it starts a frame's first cell, and it sends the rest of a frame that it
has started, without a credit where the channel has closed since, so that the
partition discards those cells.

Register bus
------------

A request is a one-cycle pulse on ``cfg_req`` with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata``. The partition answers with a one-cycle pulse on ``cfg_ack``
2 to 8 cycles later, with ``cfg_rdata`` for a read and ``cfg_err`` for an
unmapped address. One request is outstanding at a time.

Ports in reset
--------------

While its ``rst_n`` or ``bist_hold`` is active the partition ignores received
words, ``txq_`` cells and register requests, and it drives ``tx_valid``,
``rxq_valid``, ``txq_release``, ``txq_release_channel``, ``txq_open`` and ``irq``
low.


Top ports in reset
==================

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Core reset
     - AXI reset
     - Memory BIST
   * - degree words
     - ``tx_valid`` low, received words ignored
     - unaffected
     - ``tx_valid`` low, received words ignored
   * - host streams
     - ``host_in_tready`` and ``host_out_tvalid`` low
     - unaffected
     - ``host_in_tready`` and ``host_out_tvalid`` low
   * - AXI4-Lite
     - accesses answered, with SLVERR for the core
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low
     - switch and degree windows answer SLVERR
   * - ``irq``
     - low
     - low
     - follows the top interrupt status
   * - TAP
     - unaffected, BIST status reads idle
     - unaffected
     - unaffected

The core reset reaches the port registers through registers on ``clk``, the
last of them six ``clk`` edges after ``rst_n`` is sampled low. After power-on
the degree and host outputs are therefore undefined until ``rst_n`` has been low
for six ``clk`` edges, and you must ignore them until then.


Host streams
============

The host streams follow AXI4-Stream rules with 32-bit beats. ``tkeep`` is
contiguous from bit 3 down, and only the beat with ``tlast`` may be partial.
``host_in_tdest`` is read on a frame's first beat, and ``host_out_tid`` is
valid on every beat of a frame. ``host_out_tvalid`` may fall between the beats
of a frame.

``host_in_tready`` is low in core reset and memory BIST, while the next beat
would start a frame and fewer than 2 free cells are unreserved (FREE_CELLS below
2), and while the port's beat buffer is full. The buffer fills while the
switch's cell writer waits for its bank window, and while a frame of one cell
with a route waits for the answer to its admission, because its unused cell
must be returned before the next frame is decided. A frame is never held back
for its queue or its route. It is accepted and, if the admission rules say so,
dropped and counted. Frames without a route are taken at one beat a cycle from
13 bytes (4 beats) on. Frames with a route are taken at one beat a cycle where
the bank windows and the admissions keep up: with all four lines at line rate
and the host looping frames of one length, frames of 29 to 32, 61 to 64, 93 to
96 and 125 to 128 bytes keep that rate, and other lengths reach 0.50 to 0.99 of
it. ``host_out_tvalid`` is low in core reset and memory BIST.
A frame that a reset cuts off ends without ``tlast``, so you must restart both
streams at a frame boundary after a core reset or a test.


AXI4-Lite
=========

The slave runs in the ``clk_axi`` domain with a 16-bit byte address and 32-bit
data. Address bits 1:0 are ignored. It takes one access at a time. It accepts a
write address and write data in either order, and performs the write once it
has both. When a complete write and a read are both waiting, the write goes
first. Each response is held until the master takes it, and the next access
starts after that.

.. list-table:: Address windows
   :header-rows: 1
   :widths: 30 70

   * - Byte address
     - Window
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 x *d* to 0x1000 x *d* + 0xFFF
     - degree *d* = 1 to 4, partition register bus
   * - 0x5000 to 0xFFFF
     - unmapped

.. list-table:: Responses
   :header-rows: 1
   :widths: 20 80

   * - Response
     - When
   * - OKAY (0)
     - the access was made. A write to a read-only register is ignored and
       answers OKAY.
   * - SLVERR (2)
     - the target is in reset or held for memory BIST, or a partition did not
       answer within 16 ``clk`` cycles. Nothing is written.
   * - DECERR (3)
     - the address is unmapped

During memory BIST the switch registers (top offsets 0x014 to 0x034 and 0x100
to 0x2FF) and every degree window answer SLVERR for every offset, mapped or not.
In core reset every access answers SLVERR, at unmapped addresses too. The top
registers from 0x000 to 0x010 are served during BIST.


Registers
=========

Registers are 32 bits wide. Bits that are not listed read 0 and ignore writes.

.. list-table:: Access types
   :header-rows: 1
   :widths: 12 88

   * - Type
     - Behaviour
   * - RO
     - read only
   * - RW
     - read and write
   * - W1C
     - writing 1 to a bit clears it, writing 0 has no effect
   * - W1S
     - writing 1 to a bit sets it, the hardware clears it, writing 0 has no
       effect
   * - CNT
     - 32-bit counter that saturates at 0xFFFFFFFF. A write of any value clears
       it.

An interrupt status bit is set by its event and held until you clear it. A
block's interrupt is high while any status bit is set whose enable bit is set.

Top registers
-------------

Queue *q* is 7\ *p* + *c* for channel *c* of degree port *p* (degree *p* + 1),
and 28 for the host. Forwarding entry *i* is 7\ *p* + *c* for frames that
arrive on channel *c* of degree port *p*.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - Offset
     - Name
     - Type
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4F530100
     - identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] BIST busy, [1] BIST done (the last test ran to its end, cleared
       when a test starts), [2] any BIST fail flag set
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - [0] BIST done, [1] switch drop (any counted drop). [7:4] interrupt
       level of degrees 1 to 4, read only.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [1:0] and [7:4], enables of the IRQ_STATUS bits
   * - 0x010
     - BIST_FAIL
     - RO
     - 0
     - [15:0] sticky fail flags. Bit 3(*d* - 1) is ``u_rx_ram0``, 3(*d* - 1) + 1
       ``u_rx_ram1`` and 3(*d* - 1) + 2 ``u_tx_ram`` (with ``u_tx_ram1`` from 2
       payload channels on) of degree *d*. Bits 12 to 15 are ``u_buf_ram0`` to
       ``u_buf_ram3``.
   * - 0x014
     - FREE_CELLS
     - RO
     - 128
     - [7:0] free cells not reserved by an open frame
   * - 0x018
     - DROP_NO_ROUTE
     - CNT
     - 0
     - frames dropped at admission for a disabled or missing destination
   * - 0x01C
     - DROP_NO_CELLS
     - CNT
     - 0
     - frames from a degree dropped for lack of unreserved cells
   * - 0x020
     - DROP_QUEUE_LIMIT
     - CNT
     - 0
     - frames dropped because their queue was at its limit
   * - 0x024
     - DROP_BAD
     - CNT
     - 0
     - admitted frames that ended bad, and host frames below 4 or above 128
       bytes
   * - 0x028
     - DROP_EGRESS_CLOSED
     - CNT
     - 0
     - frames discarded at a queue head because their channel had no transmit
       slot
   * - 0x030
     - HOST_IN_FRAMES
     - CNT
     - 0
     - frames received on ``host_in``, dropped ones included
   * - 0x034
     - HOST_OUT_FRAMES
     - CNT
     - 0
     - frames sent on ``host_out``
   * - 0x100 + 4\ *q*
     - QUEUE_LIMIT[*q*]
     - RW
     - see text
     - [7:0] cell limit of queue *q*, *q* = 0 to 28
   * - 0x180 + 4\ *q*
     - QUEUE_COUNT[*q*]
     - RO
     - 0
     - [7:0] cells queued plus cells reserved by open frames for queue *q*
   * - 0x200 + 4\ *i*
     - FWD[*i*]
     - RW
     - 0
     - [15] enable, [10:8] egress port, [2:0] egress channel, *i* = 0 to 27

QUEUE_LIMIT resets to 8 for channels 0 and 1 of each degree, to 32 for channels
2 to 6 and to 64 for the host. The offsets in the top window that are not listed
are unmapped. Each dropped frame is counted once, under the first admission rule
that applies.

Partition registers
-------------------

The offsets are inside a degree's window, and ``cfg_addr`` is the offset divided
by 4. Per-channel counters of a channel *c* not below ``CHANNELS`` read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 50

   * - Offset
     - Name
     - Type
     - Reset
     - Bits
   * - 0x000
     - DEG_ID
     - RO
     - 
     - [7:0] ``PAYLOAD_CHANNELS``, [15:8] ``CHANNELS`` (0x0604 at 4 payload
       channels)
   * - 0x004
     - DEG_CTRL
     - W1S
     - 0
     - [0] MARK_REQ. Reads 1 until the marked frame's last A2 word has been
       accepted on transmit.
   * - 0x008
     - RX_STATUS
     - RO
     - 0
     - [0] in frame, [7:4] bit offset
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] loss of frame, [1] in frame gained, [2] B1 error, [3] B2 error, [4]
       receive mark stamped, [5] transmit mark stamped, [6] bad frame on any
       channel, [7] receive drop on any channel
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [7:0] enables of the IRQ_STATUS bits
   * - 0x014
     - CAL_CTRL
     - W1S
     - 0
     - [0] receive commit, [1] transmit commit. Each reads 1 until its pending
       calendar has been copied at a frame start.
   * - 0x018
     - B1_ERRORS
     - CNT
     - 0
     - frames with a B1 mismatch
   * - 0x01C
     - B2_ERRORS
     - CNT
     - 0
     - mismatching B2 bytes (0 to 48 a frame)
   * - 0x020
     - LOF_EVENTS
     - CNT
     - 0
     - changes from in frame to out of frame
   * - 0x024
     - RX_MARK_LO
     - RO
     - 0
     - [31:0] of the receive mark time. The read also copies bits 47:32 for
       RX_MARK_HI.
   * - 0x028
     - RX_MARK_HI
     - RO
     - 0
     - [15:0] bits 47:32 copied by the last RX_MARK_LO read
   * - 0x02C
     - TX_MARK_LO
     - RO
     - 0
     - [31:0] of the transmit mark time, with the same copy
   * - 0x030
     - TX_MARK_HI
     - RO
     - 0
     - [15:0] bits 47:32 copied by the last TX_MARK_LO read
   * - 0x040 + 4\ *c*
     - RX_FRAMES[*c*]
     - CNT
     - 0
     - good frames received and passed to the switch
   * - 0x060 + 4\ *c*
     - RX_BAD[*c*]
     - CNT
     - 0
     - bad frames received (see the specification, section HDLC)
   * - 0x080 + 4\ *c*
     - RX_DROPS[*c*]
     - CNT
     - 0
     - frames dropped because the channel's receive ring was full
   * - 0x0A0 + 4\ *c*
     - TX_FRAMES[*c*]
     - CNT
     - 0
     - frames whose closing flag has left in a slot of the channel
   * - 0x0C0 + 4\ *c*
     - TX_FLUSHED[*c*]
     - CNT
     - 0
     - frames flushed because the channel lost its last transmit slot before
       their closing flag had left, or aborted because their data ran out
   * - 0x100 + 4\ *k*
     - RX_CAL[*k*]
     - RW
     - 0
     - [2:0] pending receive calendar entry *k*, *k* = 0 to 63
   * - 0x200 + 4\ *k*
     - TX_CAL[*k*]
     - RW
     - 0
     - [2:0] pending transmit calendar entry *k*, *k* = 0 to 63

The per-channel counters have *c* = 0 to 6. Every other offset is unmapped and
answers DECERR. A calendar read returns the pending entry. The active calendars
cannot be read.

To change a calendar, write the pending entries, write the commit bit, and wait
until it reads 0 before you write the entries again.

To measure a span, request a mark at one end (A). When the far end (B) has
stamped its arrival, request a mark at B towards A. The round trip less B's
turnaround, (RX_A - TX_A) - (TX_B - RX_B), is twice the span delay in ``clk``
cycles, and each difference uses one node's own counter.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. ``trst_n`` resets it asynchronously, and its flip-flops are not on a scan
chain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - 0x005C0001. Selected after reset.
   * - 0x8
     - BIST_CTRL
     - 2
     - [0] start, [1] clear fail flags. Captures its current value and acts at
       Update-DR.
   * - 0x9
     - BIST_STATUS
     - 18
     - captures [0] busy, [1] done, [17:2] fail flags in the order of BIST_FAIL
   * - 0xF
     - BYPASS
     - 1
     - bypass. Every other code also selects BYPASS.

A test starts when the start bit changes from 0 to 1 at Update-DR. It runs to its
end with the start bit left at 1. Setting the start bit to 0 during a test, or a
TAP reset, stops the test through its exit sequence, and then done stays 0. To
run another test, write 0 and then 1. Update-DR with the clear bit at 1 clears
the fail flags once. When start and clear are both 1 in one update, the flags
are cleared before the test starts. A start bit that is already 1 when the core
leaves reset does not start a test.


Simultaneous requests
=====================

Where two requests can meet on one register or resource, the outcome is given
here, or it is stated that the order is free. Where the order is free, the
bench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - counter clear by a write and an increment in one cycle
     - The counter reads 1 afterwards, or the amount added in that cycle where
       a counter can add more than one (B2_ERRORS, RX_BAD, and a switch counter
       that counts drops from several ports in one cycle). RX_BAD adds 2 when
       one word of the channel ends a bad frame and holds another one whole.
   * - counter read and increment in one cycle
     - The read returns the value before the increment.
   * - W1C clear and a hardware set of the same bit in one cycle
     - The set wins and the bit reads 1.
   * - MARK_REQ write and the end of the previous marked frame in one cycle
     - The write wins. MARK_REQ stays 1 and the next frame that starts is
       marked.
   * - MARK_REQ write close to a transmit frame start
     - The order is free. The request marks either the frame that starts then
       or the next one. The marked frame always carries 0x01 and is the one
       stamped.
   * - calendar entry write during traffic
     - Only the pending copy changes. The active calendar is unchanged until a
       commit takes effect.
   * - calendar entry write in the cycle of the frame start that commits
     - The copy takes the pending calendar as it stood before that cycle. The
       write stays in the pending copy.
   * - commit write in the cycle of the frame start that clears the bit
     - The write wins. The bit stays 1 and the pending calendar is copied again
       at the next frame start.
   * - receive commit while out of frame
     - The commit waits until a receive frame start in frame.
   * - mark time read (RX_MARK_LO, TX_MARK_LO) and a new stamp in one cycle
     - The read returns the old value and copies its old upper bits. The new
       stamp is seen by the next read.
   * - AXI4-Lite write and read both waiting
     - The write goes first if its address and data have both arrived.
       Otherwise the read goes first.
   * - two ingress ports adding a frame to one queue in one cycle
     - The host goes first, then the degrees in turn (round robin).
   * - two admissions in one cycle competing for cells or queue room
     - The host is decided first, then the degrees in turn; each sees the
       counts that the one before left.
   * - admission and a release of cells in one cycle
     - The admission is decided on the counts before the release. Both change
       the counts in the same cycle.
   * - a credit release pulse in the cycle a cell starts on the same channel
     - Both apply and the credit count is unchanged. A cell starts only on a
       credit held at the start of the cycle.
   * - a take-back of a channel's credits in the cycle a cell starts on that
       channel
     - The cell starts on a credit held at the start of the cycle, the credits
       drop to 0, and the partition accepts the cell.
   * - QUEUE_LIMIT or FWD write and an admission in one cycle
     - The order is free. A frame already admitted keeps its route and its
       place.
   * - QUEUE_LIMIT written below a queue's present count
     - Admitted frames stay. New frames for that queue are dropped until the
       count falls.
   * - access to a partition in reset or held for memory BIST
     - SLVERR, nothing is written. The access never hangs.
   * - access to a partition in its first cycles after reset, before it
       answers
     - SLVERR after 16 ``clk`` cycles without an answer. A late answer is
       ignored.
   * - core reset while an AXI4-Lite access is in flight
     - The access completes with SLVERR.
   * - AXI reset while an access is in flight
     - No response is given. A write that had reached the core domain takes
       effect, otherwise it does not. A read may have made its mark time copy.
   * - a calendar change that removes a channel mid-frame, receive
     - The open frame is closed as bad (RX_BAD) at the frame start at which the
       change takes effect, and any cells already sent are freed by an error
       cell.
   * - a calendar change that removes a channel mid-frame, transmit
     - The partition flushes the channel's ring and returns its credits
       (TX_FLUSHED). The switch discards frames for the channel at its queue
       head (DROP_EGRESS_CLOSED). A cell in flight is discarded by the
       partition. When the slots return, the channel carries an abort and
       then flags, and no octet of the flushed frame.
   * - a calendar change that reopens a channel while the switch discards its
       head frame
     - The order is free. The frame is either discarded or sent whole.
   * - loss of frame with frames open
     - Every open frame of the degree is closed as bad.
   * - BIST start during traffic
     - Every frame in the partitions and the switch is lost uncounted, and their
       registers return to their reset values.
   * - BIST start and clear in one Update-DR
     - The flags are cleared first, then the test starts.
   * - BIST start written while the core is in reset
     - No test starts. Write 0 and then 1 after the reset.
   * - BIST status read by the TAP during a test
     - The order is free between the bits, because each crosses on its own
       synchronizer. A read after done is consistent.
