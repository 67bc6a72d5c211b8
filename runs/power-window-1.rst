Peak window of the workload for power, IR drop and electromigration
===================================================================

Cause
-----

Neither level's sign-off configuration set a power window, so the power of release 1.2 (69.1 mW
a partition, 426.9 mW at the top) was the average over the whole workload run. About 39,400 of
its 46,800 cycles set up the calendars and wait for frame, and the host's prefill, 2,000 cycles
of traffic, the 4,000 measured cycles and the drain make up the rest. The DCCs carried one 4-byte frame each way on the
line DCC instead of back-to-back 64-byte frames on both. The IR and electromigration checks at
1.25 times that average therefore did not see the specification's peak. The top's TopMetal2
beside the taps reads 0.880 of its limit (run record electromigration), so a peak 14% above the
average would fail there.

Fix
---

The workload now has one peak window. Every channel carries back-to-back 64-byte all-ones
frames both ways, the section and line DCCs included, and the host loops 64-byte frames at full
rate. The window opens 2,000 cycles after the host loop joins and lasts four rows (8,640 cycles),
so that it holds every line's overhead columns in their share. The run prints its bounds as
``peak_start_ns`` and ``peak_end_ns``, rounded inwards to whole ns, and both configurations name
them in ``[power] from_ns`` and ``to_ns``. The run fails when the window is not at peak: a line
misses a word in either direction, a payload transmit slot has no frame waiting, a DCC runs out
of waiting frames in either direction, the host ingress falls more than one frame and 3 beats
short of a beat a cycle, or the host egress more than 2 frames behind the ingress.

The host's prefill of the payload queues now follows 400 cycles of line traffic. Queued before
the lines ran, as before, the four frames left before the first line frame arrived, and the
transmit channels ran on frames that arrived just in time. The short window hid that, but the
new one read 0.9999 on degree 1 (3 surplus flags, 2 with the DCCs idle, 3 over a whole frame
time with ``+long``)::

    workload: degree 1 channel 2: transmit 0.9999 (8352 data words in 8352 slots with frames waiting, of 8352, 3 surplus flags), receive 1.0000 (8352 in 8352)

With the prefill after the lines start, every degree reads 0 surplus flags.

Results
-------

``tb/run_bench.sh workload`` on the RTL of release 1.2::

    workload: peak window closed, 8640 cycles from 265562.500 ns to 319562.500 ns
    workload: degree 1: 1.0000 words per cycle in, 1.0000 out
    workload: degree 1 DCC 0: at least 2 frames waiting on receive, 3 in the block on transmit
    workload: host: 1.0000 beats per cycle in, 1.0000 out, 540 frames in, 540 out
    FIGURE peak_start_ns 265563
    FIGURE peak_end_ns 319562
    workload: degree 1 channel 2: transmit 1.0000 (8352 data words in 8352 slots with frames waiting, of 8352, 0 surplus flags), receive 1.0000 (8352 in 8352)
    FIGURE line_words_per_cycle 1.0000
    BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - power window
     - whole run, about 46,800 cycles
     - 8,640 cycles, 265,563 ns to 319,562 ns
   * - DCC frames
     - one 4-byte frame a direction, line DCC only
     - 64-byte frames waiting on both DCCs both ways
   * - line words in the window
     - 1.0 a cycle, not checked
     - 1.0000 a cycle on every line both ways
   * - host loop in the window
     - not measured
     - 1.0000 beats a cycle in and out
   * - run length
     - 46,843 cycles (run record line-rate-1)
     - 52,467 cycles, 4.4 s at RTL

Each of ``+peak_fault=line``, ``dcc``, ``host_in``, ``host_out`` and ``payload`` fails the run
on its own check, for example::

    ERROR [cycle 51129] the host input carried 5760 beats in the 8640 cycles of the peak window

The twelve runs of ``tb/run_bench.sh`` pass on the same build (80.9 s in all).

Not run
-------

The sign-off command was not run, so the power, IR drop and electromigration of either level
over the new window are not known yet. The power figures above, the tap currents of the
integration guide and the tables of run records ir-drop and electromigration are those of the
whole-run average until the next sign-off run. The run's time on the netlists was not measured.
The DCC frames are still on the line when the run ends, so their delivery is not checked here
(``test=dcc`` and ``test=dcc_long`` check it).
