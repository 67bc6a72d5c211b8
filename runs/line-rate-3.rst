One request for a one-cell degree frame
=======================================

Run record line-rate-2 lost short frames in the receive rings when all four degrees and the host
run at line rate (``line_rate-receive``). The cause given there was twofold. A degree ingress is
promised one window in 16, and the queue manager takes one ingress request a cycle, two for every
one-cell frame. Its spare list also took a new cell only every other cycle.

A change of the switch, tried on a copy of commit d17c8d8 and kept as
``runs/patches/line-rate-3.patch``, sends one request for a routed one-cell frame from a degree. Each degree ingress
holds two cells lent by the queue manager, writes such a frame into one of them, and then asks the
queue manager to admit and queue the frame in one step. The spare list now refills every cycle. The
specification gives the rule (section Switch, Admission) and the arithmetic (section Switch,
Egress).

Demand at line rate
-------------------

The table counts what four degrees at line rate both ways and the host looping 64-byte frames ask
for, a cycle, by the rate runs' own model of the line. The bank schedule starts one window a cycle,
the queue manager takes one request a cycle, and the spare list gave 0.5 cells a cycle before the
change and 1 after it. A degree egress decides every 8 cycles, so the last column above 1.0 marks
lengths that transmit cannot carry whatever the ingress does.

.. list-table:: Demand a cycle at line rate, host looping 64-byte frames
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Frame
     - Window starts
     - Requests before
     - Requests after
     - Cells
     - Egress slots per degree
     - Receive after
   * - 4 B random
     - 1.94
     - 1.81
     - 0.97
     - 0.91
     - 1.69
     - lost
   * - 11 B random
     - 1.20
     - 1.07
     - 0.60
     - 0.54
     - 0.95
     - lost
   * - 13 B all-ones
     - 1.00
     - 0.87
     - 0.50
     - 0.44
     - 0.75
     - lost
   * - 15 B random
     - 1.01
     - 0.88
     - 0.50
     - 0.44
     - 0.76
     - lost
   * - 16 B random
     - 0.97
     - 0.85
     - 0.49
     - 0.42
     - 0.72
     - 1.0000
   * - 36 B random
     - 0.99
     - 0.50
     - 0.31
     - 0.25
     - 0.37
     - lost
   * - 37 B random
     - 0.97
     - 0.49
     - 0.31
     - 0.24
     - 0.36
     - 1.0000

Before the change, random 16-byte and 37-byte frames needed the same window starts (0.97), and
only the 16-byte frames, which also needed 0.85 requests a cycle, were lost. After it, every length
whose window starts stay at 0.97 or below holds receive, and every length at 0.99 or above still
loses frames. The window starts are the bound left. Raising them needs a schedule that starts more
than one window a cycle, estimated at 3,000 to 4,000 cells, against about 13,000 um2 of room in the
top's outline.

Results
-------

``tests/line_rate.sh sweep 1`` ran on the RTL of commit d17c8d8 and of the trial, and ``build/rate/sweep.txt`` of each gives::

    d17c8d8  750 points, 389 failed, 0 of them not run
             line_rate-receive: 85 points fail, worst 0.0000 at 4 B (ones, change, PAYLOAD_CHANNELS 1)
             line_rate-transmit: 304 points fail, worst 0.9213 at 65 B (random, single, PAYLOAD_CHANNELS 1)
    trial    750 points, 365 failed, 0 of them not run
             line_rate-receive: 83 points fail, worst 0.0000 at 4 B (ones, change, PAYLOAD_CHANNELS 1)
             line_rate-transmit: 282 points fail, worst 0.9269 at 65 B (random, single, PAYLOAD_CHANNELS 1)

.. list-table:: Lengths that lose frames on receive at ``PAYLOAD_CHANNELS`` = 1
   :header-rows: 1
   :widths: 28 36 36

   * - Layout and data
     - Commit d17c8d8
     - With the trial
   * - ``single``, all-ones
     - 4 to 13 (6,135 frames)
     - 4 to 13 (6,111 frames)
   * - ``single``, random
     - 4 to 16, 33 to 36 (8,964 frames)
     - 4 to 15, 33 to 36 (8,945 frames)
   * - ``equal``, random
     - 4 to 16, 33 to 36 (8,977 frames)
     - 4 to 15, 33 to 36 (8,931 frames)
   * - ``change``, random
     - 21 lengths (41,666 frames)
     - 21 lengths (41,602 frames)

Receive holds line rate at 16 random bytes in the ``single`` and ``equal`` layouts, where 3 frames
were lost, and no length lost frames that did not before. All-ones 14-byte frames now pass
transmit too (0.9941 before). Elsewhere the count of lost frames barely moves, as the window starts
predict.

The scattered transmit misses of a few idle slots in about 2,400 moved with the new timing. 72
steps went from fail to pass and 48 from pass to fail. Where receive passed in both runs, 137
transmit figures rose and 73 fell, most by one or two idle slots and by 0.0021 to 0.0025 at
all-ones 15 and 78 bytes and random 17 and 40 bytes. The largest fall is at random 66 bytes in the ``single`` layout, from 0.9389 to 0.9300,
which the switch's start pacing limits.

Runs of the same lengths at seeds 1 to 4 (``+seed=N`` in the ``single`` layout) tell seed spread
from design. Random 66 bytes reads 0.9287 to 0.9312 before the change and 0.9287 to 0.9304 after
it, and random 17, 19, 38, 40, 76 and 119 bytes move both ways by one or two idle slots, so these
falls are the seed's. All-ones 78 and 79 bytes, whose data does not depend on the seed, fall at
every seed, from 1.0000 to 0.9975 and from 0.9996 to 0.9979. The spare list's refill alone, built
on commit d17c8d8 without the held cells, gives the same 0.9975 and 0.9979, and it does not
save random 16 bytes (6 frames lost), so the held cells give the receive gain and the refill gives
this transmit loss. The cause inside the refill was not traced.

The switch unit testbench passes at seeds 1 to 4 (33 checks), the top-level unit testbenches
pass, and the twelve runs of the top-level testbench pass. Top synthesis gives 1,665,657 um2
against 1,654,686 um2 at commit d17c8d8 (10,971 um2 more). Its total negative slack by ideal
clocks before repair doubles, from -90.5 ns to -195.9 ns, with the queue manager's queue counters
among the worst paths, although the estimate of the layout still meets the clock. The layout,
equivalence and sign-off were not run on this RTL, and ``PAYLOAD_CHANNELS`` = 2 to 5 was not swept.

Decision
--------

The trial is not taken into the design of release 1.2. It holds receive at one more length
(random 16 bytes), lowers transmit at all-ones 78 and 79 bytes at every seed, takes 10,971 um2 of
the about 13,000 um2 left in the top's outline and doubles the total negative slack before
repair. The window starts, one a cycle, bound receive of short frames, and a schedule that starts
more than one is not built (``line_rate-receive`` in ``signoff/pending``).
