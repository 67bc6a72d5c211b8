Line rate with frames waiting at the switch, and the host loop by length
========================================================================

The throughput run (``test=throughput``) was changed in four ways and run again on the RTL of
release 1.2, which is unchanged since commit 4dde3ee:

* A line frame waits for its transmit channel only once its final cell has crossed its
  partition's receive cell port into the switch (``tb/switch_probe.sv``). Before, it waited from
  its closing flag on the receive line, so a frame lost in a receive ring lowered the transmit
  figure, which was then marked unsure.
* Each step starts the receive lines four frame times before the host's prefill. Before, the
  prefill left the switch before the first line frame arrived, and each transmit channel ran on
  frames that reached the switch just in time.
* The ``change`` layout records when each line takes its new calendar and fails a step in which
  the two lines of a flow change more than 16 cycles apart.
* ``+host_follow`` makes the host loop frames of each step's length at the host's input rate
  (``make rate-host``).

``tests/line_rate.sh sweep 1`` gave 750 points, every failed one a listed miss::

    750 points, 117 failed, 0 of them not run
    line_rate-receive: 94 points fail, worst 0.0000 at 4 B (ones, change, PAYLOAD_CHANNELS 1) (listed miss)
    line_rate-transmit: 116 points fail, worst 0.4498 at 4 B (random, equal, PAYLOAD_CHANNELS 1) (listed miss)
    host_loop-lengths: 12 points fail, worst 0.0000 at 66 B (random, change, PAYLOAD_CHANNELS 1) (listed miss)

.. list-table:: Failed points at ``PAYLOAD_CHANNELS`` = 1, receive and transmit alone
   :header-rows: 1
   :widths: 22 39 39

   * - Layout
     - Run record line-rate-2
     - This bench
   * - ``single``
     - 27 and 77
     - 31 and 8
   * - ``equal``
     - 27 and 74
     - 31 and 7
   * - ``change``
     - 31 and 153
     - 32 and 8

The all-ones lengths that lose nothing now read 1.0000 in every layout but one: the one to four
idle slots in about 2,400 of run record line-rate-2 came from the set-up. Where nothing is lost,
random frames of 68 to 73 bytes still read 0.9543 to 0.9996 (the switch's start pacing), 25 bytes
0.9958 to 0.9993 and 41 bytes 0.9992 to 0.9999, and the ``change`` layout misses at 15-byte
all-ones frames (0.9999) and 17-byte random frames (0.9994). Its calendar changes took effect 9
cycles apart at most, so these are results of the design.

The receive losses are those of run record line-rate-2 (4 to 13 bytes all-ones, 4 to 16 and 33
to 37 bytes random), and their transmit figures now stand: 0.4498 with random 4-byte frames,
0.5185 with 5-byte all-ones frames. Random frames of 65 to 67 bytes now also lose frames, to
DROP_NO_CELLS and DROP_QUEUE_LIMIT, because the queues that the transmit shortfall at those lengths
fills hold the prefill as well.

``tests/line_rate.sh sweep 2 3 4 5`` ran the same layouts, and ``split48``, ``split32`` and
``split31``, on copies built at each value. Every calendar change took effect 9 cycles apart on
the two lines of each flow, at every value.

.. list-table:: Failed points of 1,500 at ``PAYLOAD_CHANNELS`` = 2 to 5
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - Value
     - Failed
     - Receive
     - Transmit alone
     - Worst transmit alone
   * - 2
     - 286
     - 215
     - 69
     - 0.9491, random 68 B, ``single``
   * - 3
     - 531
     - 278
     - 253
     - 0.9410, all-ones 79 B, ``split48``
   * - 4
     - 437
     - 325
     - 112
     - 0.9465, random 68 B, ``single``
   * - 5
     - 711
     - 460
     - 251
     - 0.9329, all-ones 122 B, ``change``

The worst transmit figure is 0.2663, with random 4-byte frames on the 48/16 calendar at 5, where
the receive side loses frames too. Random frames of 77 to 84 bytes on the 48/16 calendar underrun
at 3 to 5 (TX_FLUSHED and an abort on the line). The sweep at 2, 4 and 5 ran on a bench that
still took these bad frames as bench errors, so 5 of its points at 4 and 5 stood unlisted. The
sweep at 3 ran on the bench of this commit, and so did the ``split48`` random run of 67 to 97
bytes at 4 and 5 again, which gave the same figures. Both list every such point as a transmit
miss.

``make rate-host`` looped host frames of every length beside the lines. The host stream kept its
rate only at 29 to 31, 61 to 64, 93 to 96 and 125 to 128 bytes (30 to 32 with random data). At
shorter lengths the ingress and the egress each carried about one frame every 8 cycles::

    RATE_HOST 4 ones single in 0.1292 beats a cycle of 0.2500, out 0.1248, frames in 323 out 312
    RATE_HOST 27 ones single in 0.9748 beats a cycle of 1.0000, out 0.8752, frames in 348 out 312
    RATE_HOST 100 ones single in 0.8000 beats a cycle of 1.0000, out 0.7816, frames in 80 out 78

``make rate-bad`` failed all five runs on their checks, among them the host loop with
``host_out_tready`` high in 60% of the cycles (41 host frames lost, 93 frames out for 157 in) and
transmit calendars committed a line frame after the receive calendars (19,449 cycles apart). A
build without the probe fails the run at once. The twelve bench runs pass with the probe and the
write queue bound compiled in.
