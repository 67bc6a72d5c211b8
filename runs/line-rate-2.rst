Line rate by frame length on the changed transmit path
======================================================

``tests/line_rate.sh sweep 1`` ran the top-level rate run (``test=throughput``) on the RTL of
commit 43afcc0, with the transmit changes of run record tx-rate-2, at ``PAYLOAD_CHANNELS`` = 1:
every length from 4 to 128 bytes with both data kinds in the layouts ``single``, ``equal`` and
``change``, 750 points on four simulations. Run record line-rate-1 gives the same sweep on the
RTL of release 1.1. The table is ``build/rate/sweep.txt`` of that run; every failed point is a
listed miss (``line_rate-receive`` and ``line_rate-transmit`` in ``signoff/pending``)::

    750 points, 389 failed, 0 of them not run
    line_rate-receive: 85 points fail, worst 0.0000 at 4 B (ones, change, PAYLOAD_CHANNELS 1) (listed miss)
    line_rate-transmit: 304 points fail, worst 0.9213 at 65 B (random, single, PAYLOAD_CHANNELS 1) (listed miss)

.. list-table:: Failed points at ``PAYLOAD_CHANNELS`` = 1, receive and transmit
   :header-rows: 1
   :widths: 28 36 36

   * - Layout
     - Release 1.1 (line-rate-1)
     - Commit 43afcc0
   * - ``single``
     - 26 and 51
     - 27 and 77
   * - ``equal``
     - 27 and 52
     - 27 and 74
   * - ``change``
     - 55 and 99
     - 31 and 153

Receive is unchanged, as it should be: frames of 4 to 13 bytes with all-ones data, and of 4 to 16
and 33 to 36 bytes with random data, are lost in the receive rings (RX_DROPS on every degree). The
transmit changes show where the unit bench said they would. Random frames of 74 to 81 bytes went
from 0.9683 to 0.9951 to 0.9992 to 1.0000, and random 65 to 72 bytes, which the switch's start
pacing limits, went from 0.9086 to 0.9773 to 0.9213 to 0.9938 with one channel owning the calendar.

More lengths now miss by one to four idle slots in about 2,400 (0.9967 to 0.9996), with both data
kinds and even lengths among them, where the unit bench reads 1.0000 at every one of these
lengths. The bench counts a frame as waiting from its closing flag on the receive line, and a
five-cell ring holds more frames between that flag and the switch, so part of this may be the
count and not the line. Neither cause was traced, so these points stay listed misses. The
``change`` layout's figures are not taken as design misses (see line-rate-1).

The sweep at ``PAYLOAD_CHANNELS`` = 2 to 5 was not run on this RTL.
