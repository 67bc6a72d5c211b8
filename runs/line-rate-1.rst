Line rate by frame length at PAYLOAD_CHANNELS = 1
==================================================

The top-level bench now measures the statement of work's one word per cycle each way as the
specification counts it, in data words per payload slot of every payload channel on both lines
of every degree (see the verification plan, section Line rate). The workload's
``line_words_per_cycle`` gives the worst of them, and ``test=throughput`` steps through frame
lengths with all four degrees and the host loop running. All figures below are from the RTL of
release 1.1 (commit cd252d8, before the transmit changes) with the bench of commit 0e14189, built
once for each ``PAYLOAD_CHANNELS`` value (a 37-minute build on a loaded machine). Run record
line-rate-2 gives the sweep on the changed RTL.

Workload
--------

Before, the figure divided every word taken by the cycles and read 1.0000 whenever ``tx_ready``
stayed high. It now reads 1.0000 as well, this time from the slots::

    [cycle 46843] workload: degree 1 channel 2: transmit 1.0000 (3856 data words in 3856 slots with frames waiting, of 3856), receive 1.0000 (3856 in 3856)
    FIGURE line_words_per_cycle 1.0000
    BENCH PASS

The twelve sign-off runs of the bench pass on the same build (workload 4.8 s, the rest 0.4 s to
23.4 s on the loaded machine).

Sweep
-----

``tests/line_rate.sh sweep 1`` ran every length from 4 to 128 bytes with both data kinds in the
layouts ``single``, ``equal`` and ``change``, 750 points in 5 min 40 s on four simulations. At
``PAYLOAD_CHANNELS`` = 1 the layouts ``single`` and ``equal`` are the same calendar and differ
only in their seeds. 310 points fail.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - Layout
     - Data
     - Receive fails (frames lost)
     - Transmit below 1.0000 with every frame delivered
   * - single
     - ones
     - 4 to 13 bytes, RX_DROPS on every degree
     - 15, 17, 23, 29, 33, 45, 47, 67, 75, 91, 97, 109, 117 (0.9984 to 0.9996), 65 (0.9938)
   * - single
     - random
     - 4 to 15 and 33 to 36 bytes, RX_DROPS
     - 65 to 81 (0.9086 to 0.9992), and 20 lengths from 17 to 127 at 0.9951 to 0.9996
   * - equal
     - ones
     - 4 to 13 bytes, RX_DROPS
     - the same lengths as ``single``
   * - equal
     - random
     - 4 to 15, 33 to 36 and 65 bytes, RX_DROPS
     - 66 to 81 (0.9234 to 0.9987), and 24 lengths from 17 to 123 at 0.9955 to 0.9996
   * - change
     - ones
     - 4 to 13 bytes, and every even length from 14 to 36 (DROP_NO_CELLS and DROP_QUEUE_LIMIT)
     - 43 lengths, mostly 0.9948 to 0.9984
   * - change
     - random
     - 4 to 16, 33 to 36, and every even length from 18 to 40 and from 66 to 75
     - 54 lengths, 0.9759 to 0.9999

Frames of 4 to 13 bytes are lost in the partitions' receive rings even without host traffic
(``+host_bytes=0``: 897 frames at 4 bytes and 109 at 8 bytes, none at 12), and the host loop
makes it worse (with 4-byte host frames, 188 frames are lost at 12 bytes). A receive ring drops
a frame only when its next cell finds the ring full, so the cells of short frames leave the
partition more slowly than the line brings them. The transmit figures of those lengths count
the lost frames as waiting and are marked unsure in the table. The two-cell random frames of 65
to 81 bytes are the transmit miss that the specification lists for 65 to 89 bytes. The single
idle slots at other lengths (one to four slots in about 2,400) are new, and the bench does not
yet show where they start.

In the ``change`` layout every step from equal shares to 24 entries loses frames at the switch
for short frames, and every step back reads about 0.996. Both fit a receive swap that comes
later than the transmit swap of the same flow, so that the switch queue first grows and then
runs nearly empty. The bench commits both in one line frame and assumes that the receive and
transmit frames of all degrees start within a few cycles of each other. That assumption is
not checked, so these ``change`` results are not taken as design misses until it is. With
64-byte frames the layout passes in both directions.

PAYLOAD_CHANNELS = 2
--------------------

``tests/line_rate.sh sweep 2 3 4`` ran all six layouts at 2 (1,500 points). The tables of 2
and 3 are taken from its logs, because it was stopped during 4. The receive rings lose frames of 4 to 13 bytes in
every layout, and random frames of 65 to 69 bytes as well with equal shares and the split
layouts. The 48/16 calendar underruns, as the specification lists, on random frames of 87 to 128
bytes and on some lengths from 65 on (TX_FLUSHED and aborts on channel 2).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 20 20

   * - Layout
     - Data
     - Failed of 125
     - 64 and 128 bytes
     - Worst transmit
   * - single
     - ones, random
     - 23, 59
     - 1.0000, 1.0000
     - 0.5231, 0.4695 (4 bytes)
   * - equal
     - ones, random
     - 33, 75
     - 1.0000, 1.0000
     - 0.4432, 0.3781 (4 bytes)
   * - split48
     - ones, random
     - 63, 93
     - 1.0000; random 128 underruns
     - 0.3569, 0.2740 (4 bytes)
   * - split32
     - ones, random
     - 32, 71
     - 1.0000, 1.0000
     - 0.4432, 0.3880 (4 bytes)
   * - split31
     - ones, random
     - 73, 81
     - 64 1.0000, 128 0.9973 and 0.9968
     - 0.4712, 0.4073 (4 bytes)
   * - change
     - ones, random
     - 82, 98
     - 1.0000, 1.0000
     - 0.4496, 0.3994 (4 and 5 bytes)

PAYLOAD_CHANNELS = 3
--------------------

All six layouts ran (1,500 points). Besides the receive losses of short frames, transmit now
misses with equal shares at 64 bytes (0.9917 all-ones, 0.9918 random) and 128 bytes (0.9984,
0.9972), where the transmit unit bench reads 1.0000. ``split31`` reads 0.9977 at 128 bytes
all-ones, and ``split48`` underruns again at 128 bytes random (one abort on each degree).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Layout
     - Failed of 125 (ones, random)
     - Worst transmit (ones, random)
     - Receive
   * - single
     - 21, 54
     - 0.4872, 0.4448 at 4 bytes
     - losses at 4 to 13 bytes and more
   * - equal
     - 101, 111
     - 0.4510, 0.4407 at 4 bytes
     - losses at 4 to 13 bytes and more
   * - split48
     - 71, 98
     - 0.3553, 0.2965 at 4 bytes
     - losses, and underruns
   * - split32
     - 36, 67
     - 0.4349, 0.3295 at 4 bytes
     - losses at 4 to 13 bytes and more
   * - split31
     - 82, 89
     - 0.5008, 0.3307 at 4 bytes
     - losses at 4 to 13 bytes and more
   * - change
     - 117, 124
     - 0.4739, 0.4178 at 4 and 5 bytes
     - losses at 4 to 13 bytes and more

Checks that must fail
---------------------

``make rate-bad`` fails each run as it must::

    RATE_STEP 64 ones single tx 1.0000 rx 1.0000 FAIL transmit 1.0000 below 1.0100 receive 1.0000 below 1.0100
    RATE_STEP 64 ones single tx 1.0000 rx 0.0000 FAIL 1 frames not delivered receive 0.0000 below 1.0000
    RATE_STEP 64 ones single tx 0.5124 rx 0.0000 FAIL 200 frames not delivered counters: DROP_QUEUE_LIMIT 200 ...

``make rate-short`` fails 15 of 17 points (all but random 100 and 128 bytes with equal shares).

Not run
-------

At ``PAYLOAD_CHANNELS`` = 4 the sweep finished ``single``, ``equal`` and ``change`` with all-ones
data before it was stopped. Transmit reads 1.0000 at 64 bytes in these, and misses at 128 bytes
with equal shares and random data (0.9931) and in ``change`` (0.9885). The ``change`` layout with
random data and the three split layouts did not run at 4, and 5 was built but not run. The
workload at 2 to 5 was not run.
