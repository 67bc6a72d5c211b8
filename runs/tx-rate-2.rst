Transmit rate: one closing flag, five-cell rings and read deadlines
===================================================================

The statement of work asks for one word per cycle each way at every ``PAYLOAD_CHANNELS`` value,
and frames of 4 to 128 bytes are accepted. The transmit rate bench (``tb/unit/run_rate.sh``)
showed four misses on the RTL of release 1.1 (commit cd252d8). This record gives their causes,
the RTL changes of commits 3739d97, e243cfa, 654c795 and ca7cae1, and the figures before and
after. The figures are the worst channel's data words per payload slot, counting every flag after
the first between two frames as idle (commit cca4a45, the top-level bench's rule).

Causes
------

A frame of an even number of octets closed with 0x7E7E, because the engine composes one pair of
octets a cycle, so the second flag was a slot without data while the next frame waited. A lone
8-bit flag cannot replace the pair: a channel that owns the calendar takes 16 bits a cycle, and
the accumulator fell 8 bits short on every such frame until it sent zeros where flags belonged
(the payload all-zeros case of ``hdlc_tx_tb`` failed). The payload engine now composes the next
frame's first pair behind the closing flag when that frame waits, in a 24-bit pair.

With a 48/16 calendar the reads went round robin over the channels with two beats or fewer
reserved. The 16-entry channel starting a frame took every other read, writes took the other
half of the port, and the 48-entry channel got one read in four cycles against one beat drained
in 2.7::

    19554: RD c3 s0 b0 START        channel 3 starts its frame, reserved 0, urgent
    19558: RD c2 s0 b13
    19562: RD c2 s0 b14
    19566: RD c2 s0 b15 EOC         channel 2 underruns

Reads now go to the channel whose prefetch runs dry first. A deadline from the channel's share of
the calendar, tried first, underran every calendar in which a channel owns contiguous entries
(found by the design review, L3), so the deadline is taken from the next 16 entries of the active
calendar at the framer's position.

At ``PAYLOAD_CHANNELS`` = 1 three rings of four cells used 12 of the 16 pool cells. A ring held
two two-cell frames, so the next frame's second cell followed only once the frame before the
current one was read. The rings now take five cells where the pool holds them, which changes
only ``PAYLOAD_CHANNELS`` = 1 (15 of 16 cells, five credits a channel in the switch).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - cd252d8
     - ca7cae1
   * - one channel and equal shares, 64-byte all-ones, 1 to 5
     - 0.9879
     - 1.0000
   * - one channel and equal shares, 64-byte random, 1 to 5
     - 0.9859
     - 1.0000
   * - 128-byte random runs, 1 to 5
     - 0.9927
     - 1.0000
   * - ``split48-random-128`` at 2, 3, 4, 5
     - underrun at each
     - 1.0000, 0.9942, 1.0000, 0.9936
   * - ``block61-random-128`` at 2, 3, 4, 5
     - underrun at each
     - 1.0000, 0.9684, 1.0000, 0.9683
   * - ``block-seed1-random-128`` at 2, 3, 4, 5
     - underrun at each
     - underrun, underrun, 0.8768, 0.9178
   * - ``dcc-random-128`` at 1, 2 to 5
     - underrun at each
     - 0.9996, 0.9908 to 0.9946
   * - ``single-random-75`` at 1, 2 to 5
     - 0.9759 at each
     - 1.0000, 0.9759
   * - random 65 bytes at 1 (per-length run)
     - 0.8898
     - 0.8976
   * - all-ones 66 bytes at 1 (per-length run)
     - 0.9880
     - 1.0000
   * - ``tests/payload_channels.sh`` at 2 and 5
     - 0.9879 to 0.9882, fail
     - 1.0000, pass (at commit 2ba8645)

The per-length runs at 1 on commit ca7cae1 read 1.0000 from 10 to 128 bytes with all-ones data and
from 11 to 128 bytes with random data except 25 (0.9770), 41 (0.9942), 57 (0.9984) and 65 to 73
(0.8976 to 0.9986). Frames of 4 to 10 bytes read 0.5802 to 0.9662. These remaining misses come
from the switch's 8-cycle decisions and start pacing and from the partition's credit loop
(specification, sections Transmit and Egress), and they are listed in ``signoff/pending``.

Cost and checks
---------------

Synthesis of ``osc_degree`` at ``PAYLOAD_CHANNELS`` = 1 went from 39,502 cells and 805,880 um2 to
40,267 cells and 815,756 um2 (+9,876 um2, of which the fifth ring cell is 8,254 um2). The
partition's outline is kept, and its floorplan utilization rose from 62.2% to 62.8%, within the
specification's 62% and its floorplan tolerance. On commit ca7cae1 the unit benches
(``tb/unit/run_tx.sh``, ``run_rx.sh``, ``run_switch.sh``, ``run_top.sh``) and the twelve runs of the
top-level bench (``tb/run_bench.sh``, 83.8 s) pass. ``tb/unit/run_rate.sh 1 2 3 4 5`` fails 26 runs,
every one a listed miss.

Not done
--------

The switch's start pacing (random 25, 41, 57 and 65 to 73 bytes), the short-frame schedule, five
cells at 2 to 5 and the contiguous calendars drawn at random stay open. Two trials of the pacing
in a model of the switch (a debt carried below 0, and a short second cell started one decision
early) mended some lengths and worsened others (0.928 at worst from 69 to 127 bytes, and
``single-random-75`` at 2 to 5 from 0.9759 to 0.9533), so neither was taken into the RTL.
