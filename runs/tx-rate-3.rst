Transmit rate: first beats held between the switch's decisions
================================================================

The per-length rate runs at ``PAYLOAD_CHANNELS`` = 1 (``run_rate-random-frame-length``) read
0.8976 to 0.9986 data words per payload slot with random frames of 25, 41, 57 and 65 to 73 bytes
on commit d17c8d8. This record gives the cause, a change of the switch's egress tried on a copy of
that commit, and the figures before and after. The change is kept as
``runs/patches/tx-rate-3.patch`` (apply it to commit d17c8d8) and is not in the design, because it
loses receive frames at 37 bytes (see Results at the top level). The figures are the worst channel's data words per payload slot from
``tb/unit/run_rate.sh`` and its per-length runs (``+calendar=single +bytes=L +data=random``, seed 1).

Cause
-----

The pacing protects the partition's transmit SRAM, which has one port. Beats from the switch go
into a 16-entry write queue, and while the queue holds beats the reads for the engines take every
other cycle. A cell of *b* beats therefore occupies the port for 2 *b* - 1 cycles, and the
egress's debt counts those cycles. A start only while less than 6 cycles are owed means that the
queue is empty, in the count's terms, when the next cell's first beat arrives 8 cycles later.
The partition also holds its release pulses while more than two beats wait to be written.

The rule itself was not the limit. The egress decides only every 8 cycles, at its own window of
the bank schedule, so a cell that found 6 or more cycles owed waited for the next decision. After
a 16-beat cell the debt is 8 at the third decision, and the one-beat second cell of a 65-byte
frame started 32 cycles after the first instead of 27. The frame took 40 cycles where the line
needs 36.

Change
------

The egress now takes such a cell at the decision, reads its window as before, and holds its first
beat for as many cycles as the debt exceeds the allowance. Every first beat thus comes at the
same debt as if the switch decided on every cycle, so the write queue is bounded exactly as
before. The hold must end before the next cell's first beat and before the next window
overwrites a word of the staging buffer that the cell still sends, which gives 6 cycles for a
one-beat cell, 8 minus the beats up to 8 beats, and 3, 2, 1 and 0 cycles for cells of 9 to 16
beats. A cell whose hold would be longer waits for the next decision. The cost is six registers
an egress.

Neither earlier trial is this one. A debt carried below 0 let the writes run ahead of the port
after idle cycles, and a short second cell started one decision early without a hold sent its
first beat up to 3 cycles before the rule allowed it. Both were tried only in the rate bench's
model of the egress. This change is in the RTL, and the model follows it.

At ``PAYLOAD_CHANNELS`` = 2 to 5 an allowance of 6 with the hold lowered random frames of 73 to 115
bytes, which the four-credit ring limits. A count of the cycles in which a release waited on the
write queue showed the cause, at 77 bytes::

    allowance 5: FIGURE data_words_per_slot 0.9951  PROBE held_release 1361
    allowance 6: FIGURE data_words_per_slot 0.9517  PROBE held_release 2426

The allowance is 5 where a channel has four credits and stays 6 where it has five.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - d17c8d8
     - with the trial
   * - random 25, 41 and 57 bytes at 1
     - 0.9770, 0.9942, 0.9984
     - 1.0000
   * - random 65 to 73 bytes at 1
     - 0.8976 to 0.9986
     - 1.0000 except 65 (0.9992), 69 (0.9996), 70 (0.9991) and 73 (0.9979)
   * - random 41 bytes at 2 to 5
     - 0.9890
     - 1.0000
   * - random 65 to 80 bytes at 2 to 5
     - 0.8898 to 0.9997
     - 0.8918 to 1.0000, higher at every length but 77 (0.9979 to 0.9951)
   * - ``single-random-75`` at 2 to 5
     - 0.9759
     - 0.9875
   * - ``single-ones-66`` at 2 to 5 (all-ones 65 to 68 bytes)
     - 0.9880 (0.9880 to 0.9996)
     - 1.0000
   * - every other length from 4 to 128 bytes, one channel, both data kinds, 1 to 5
     - as listed in the specification
     - unchanged
   * - ``tb/unit/run_rate.sh 1 2 3 4 5``
     - 26 runs fail
     - 22 runs fail, none new

Random 73 bytes at 1 is the one length that reads lower (0.9986 to 0.9979). The misses left at
65, 69, 70 and 73 bytes come from the five-cell ring. A frame starts only once its second cell
has begun, and that cell waits for a credit::

    cycle 20818, idle pair on channel 2: ring [0:-c w3] [1:oc w16] [2:o- w2] [3:-c w3] [4:-c w16] ...
      switch: credit 1, last release at 20817, last cell start at 20815, write queue 1

No run underran. The contiguous calendars drawn from seeds 1 and 2 still underrun at 2, and at 3
with seed 1, as before.

The top-level bench runs the RTL egress against the partition's RTL. Its rate run with one
channel owning the calendar (``+test=throughput +calendar=single +data=random +seed=7``,
``PAYLOAD_CHANNELS`` = 1) agrees with the unit bench:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Random frame bytes
     - d17c8d8
     - with the trial
   * - 25, 41, 57
     - 0.9975, 0.9992, 0.9984
     - 0.9996, 0.9992, 1.0000
   * - 65
     - 0.9180, and 2 frames lost in a receive ring
     - 0.9963
   * - 66 to 72
     - 0.9308 to 0.9942
     - 1.0000 except 69 (0.9984)
   * - 73, 77
     - 0.9996, 0.9996
     - 0.9987, 0.9996

All-ones frames of 65 to 68 bytes read 0.9988 to 1.0000 there before and 0.9992 to 1.0000 after,
the scattered single idle slots that run record line-rate-2 lists.

The top-level sweep (``tests/line_rate.sh sweep 1``, 750 points, the bench of each commit) gave::

    d17c8d8: 750 points, 389 failed, 0 of them not run
    d17c8d8: line_rate-receive: 85 points fail, worst 0.0000 at 4 B (ones, change, PAYLOAD_CHANNELS 1)
    d17c8d8: line_rate-transmit: 304 points fail, worst 0.9213 at 65 B (random, single, PAYLOAD_CHANNELS 1)
    trial:   750 points, 386 failed, 0 of them not run
    trial:   line_rate-receive: 83 points fail, worst 0.0000 at 4 B (ones, change, PAYLOAD_CHANNELS 1)
    trial:   line_rate-transmit: 303 points fail, worst 0.9941 at 14 B (ones, equal, PAYLOAD_CHANNELS 1)

Random frames of 65 to 72 bytes went from 0.9213 to 0.9938 to 0.9967 to 1.0000 in the ``single``
layout. Receive, which was not meant to change, now also loses 1 or 2 frames at random 37 bytes in
the ``single`` and ``equal`` layouts (33 to 36 before), and no longer at 66 to 71 bytes in the
``change`` layout. The likely cause is that the egress now pops and frees cells at a higher
rate, and the queue manager takes one request a cycle, but this was not traced. About twenty
lengths in each layout read one or two idle slots in 2,400 lower, and more read higher.

Cost and checks
---------------

Synthesis of ``pointsman_osc`` (``make LEVEL=pointsman_osc synth``) went from 71,331 cells and
1,654,686.7 um2 to 71,901 cells and 1,660,688.3 um2 (+6,001.6 um2, 24 registers), and the
estimate still meets the 6.25 ns clock by 0.003 ns. The switch bench (``tb/unit/run_switch.sh``)
passes 34 checks, among them the debt at every first beat and a new check that some first beats
(111 in the run) fall between the egress's decisions. It fails the first of these with the hold
taken out, and fails on a mismatched frame with holds 3 cycles past the limits. The twelve runs of
the top-level bench (``tb/run_bench.sh``) pass in 81.4 s, ``tb/unit/run_top.sh`` passes, and
``tests/payload_channels.sh 2`` passes both its runs (1.0000) with the allowance of 5.

Decision
--------

The trial is not taken into the design of release 1.2. It loses receive frames at random
37 bytes, which the design did not lose, and that loss was not traced. The transmit figures in
``signoff/pending`` and the specification stay those of the design (commit ca7cae1 and run record
line-rate-2).

Not done
--------

The partition was not changed, so the release level that couples the credits to the write queue
stays. The top-level line-rate sweep at ``PAYLOAD_CHANNELS`` = 2 to 5, layout and sign-off were not
run on the trial. The rate bench measures its model of the egress, and nothing checks that the
model and the RTL agree cycle for cycle. The allowance of 5 at 2 to 5 was chosen by the sweep, and
at 2 to 5 the RTL was simulated only by ``tests/payload_channels.sh 2``, with 64-byte frames. The
partition's transmit write queue has no check against a seventeenth beat, which would overwrite a
word without a count.
