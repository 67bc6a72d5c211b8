Release 2.0: first RTL of the short-frame switch schedule
=========================================================

This record gives the first RTL of the release 2.0 switch schedule (specification, sections
Cells/Transmit and Switch, with review rows D1 to D11), what it was measured at, and why it is not
yet in the design. The RTL is kept as ``runs/patches/release-2.0-rtl-1.patch``, which applies to the
commit that adds this record. It holds the changes to ``rtl/``, the benches that the changed
specification made wrong (``tb/unit/switch_tb.sv``, ``tb/unit/tx_rate_tb.sv``,
``tb/unit/tx_path_tb.sv`` and a few bounds of ``tb/pointsman_osc_tb.sv``) and the floorplan
settings that derive both outlines from the synthesized area. The design on this commit is still
release 1.2's.

What the patch builds
---------------------

* Queue manager: a free list for each bank, two cells lent to each degree ingress, one request for
  a one-cell degree frame, two request lanes and two pop lanes, and one look-up of a cell's link a
  pop that also carries the next frame's description (run record pointsman_osc-groute-19).
* Bank schedule: cell *c* in bank *c* mod 4, bursts of one or two words, the degree ingresses
  first, then the degree egresses, then the host ports.
* Egress: a decision every second cycle, pacing by the debt plus the cell's beats (at most 28),
  credits cell by cell with 2 cells for each data communications channel and 2 own cells and the
  spares for each open payload channel, and two staged cells in three one-window blocks.
* Host ports: one frame start every 4 cycles at the host input, and window words placed in order
  at the host output.
* Partition: a pool of 16 cells placed in any free cell, 8 slots a channel, and a release pulse as
  soon as a cell's last beat is read.

Tests
-----

The unit benches pass except check 5 of ``tb/unit/run_switch.sh`` (seeds 1 to 4, 32 of 33):
``host_in_tready`` is low in 1,447 of 17,448 cycles of the full-rate test. A cell's words all stand
in one bank, and the degrees, ahead of the host in each bank's priority, leave the host's bank too
few free cycles, so this mapping cannot give the host its full rate beside four degrees at line
rate. ``tb/unit/run_top.sh`` passes (118,709 checks). Eleven of the twelve top runs pass; the
workload run reads 0.9962 data words per payload slot (surplus flags) against its bound of 1.0.

``tb/unit/run_rate.sh 1 2 3 4 5`` passes 9 of 9 runs at 1, 18 of 22 at 2, 17 of 22 at 3 and 4 and
17 of 24 at 5. Every failing run is a block calendar (worst 0.8100 at 5); release 1.2 failed 26.
Every length from 4 to 128 bytes reads 1.0000 with one channel owning the calendar at 1 to 5, and
with equal shares at 1 to 3. ``tests/line_rate.sh short`` at 1 fails 10 of 17 points, against 15 of
17 on release 1.2: only random 4-byte frames lose frames on receive (11, at the queue limit), and
transmit without loss reads 0.9914 at worst (0.8806 on the same bench before the bank priorities).
The credit loop of a one-beat cell was seen at 10, 10, 17 and 19 cycles in the only four samples
that the short runs give, against the specification's 19. ``make rate-host`` fails at every length: the host
ingress takes 0.52 to 0.93 of its input rate from 9 bytes up, and at 4 to 8 bytes the host egress
falls behind and the host queue drops 31 to 71 frames a length. Beside that host loop the lines
read 1.0000 both ways at every all-ones length, and random data misses transmit at 4, 5, 65 and
67 bytes (0.9909 at worst) and loses receive frames at 5 bytes. ``tests/payload_channels.sh``
passes its four runs at 2 and 5 (1.0000). The sweep at 2 to 5 was not run on this RTL.

Size
----

Synthesis at ``PAYLOAD_CHANNELS`` = 1 (the patch's figures from its own synthesis of both
levels):

============================  ==========  ============  ============================
Level                         Cells       Flip-flops    Area (um2, SRAMs included)
============================  ==========  ============  ============================
``osc_degree``, 1.2           40,264      7,569         815,756
``osc_degree``, patch         41,876      7,743         837,716
``pointsman_osc``, 1.2        71,323      16,144        1,654,687
``pointsman_osc``, patch      97,877      18,522        1,990,108
============================  ==========  ============  ============================

The units of the switch synthesized alone (cells): egresses 2,457 to 4,729 and bank scheduler 6,108
to 4,814 by the staging and bursts, host output 5,431 to 5,587, queue manager 23,000 in release 1.2,
36,700 with two lanes and 34,600 with one link look-up a pop. The top's estimate of the layout
misses the clock by 0.009 ns on the feed-through from ``u_degree1/tx_data[0]`` to
``deg1_tx_data[0]``; the worst path inside the switch has 0.148 ns to spare. No area was recovered
beyond the staging blocks and the queue manager's look-ups, so the outlines below are not final.

Layout on derived outlines
--------------------------

The partition at 62% is 935.04 x 1,632.96 um (1,526,849 um2, 61.9% at the floorplan). Its
layout closes (run osc_degree-route-18): placed setup +0.179 ns, global route with no overflow,
routed setup +0.150 ns and hold +0.095 ns at the slow and fast corners, 0 router violations,
51,141 cells and 69.5% utilization routed.

The top at 64% is 4,335.84 x 2,169.72 um (9,407,703 um2, 63.8% at the floorplan). With the
queue manager of two lanes its global route stopped unfinished: 160,935 tracks over capacity on
the first routes and 22,598 after the router's iterations, 15.7% of the die over 100%, the
tightest at the corner of the band and the east column (172%). A trial at 55.8% (die 4,440.00 x
2,222.64 um, run pointsman_osc-groute-20) stopped as well, at 14,051 tracks, its tightest area
at (3081.6, 230.4) um (147%) in the band beside the SRAMs' pin edges, where the queue manager's
cell tables stood, so area alone does not cure it. One link look-up a pop let the global route
finish at 64%, with 445 tracks after its iterations and 674 tracks on 611 edges handed to
detailed routing after its repair (run record pointsman_osc-groute-19). Setup after that repair
misses by 0.811 ns at the slow corner, on the queue manager's admission path, against the goal of
about 5% of the period. Detailed routing was not run on the top.

Why it is not in the design
---------------------------

The top does not yet route on its derived outline, so the flow that CI runs would fail, and the
host stream and the workload run miss as above. The next steps follow from the figures:

* take the queue manager's remaining wires down (its cell tables by bank beside their SRAMs, or
  fewer look-ups), and recover the area of the egress staging;
* give the host ingress its bank windows beside four degrees at line rate, either by striping a
  cell's words over the banks again for the host or by a share of each bank for the host;
* return a spare sooner than at its holder's next release, because a slow, backlogged channel
  keeps up to 6 spares for hundreds of cycles (the 61/3 and 59/5 block calendars read 0.9990 and
  0.9994 at 2 to 5 for that reason, and equal shares of four channels 0.9980 with 65-byte frames);
* measure the credit loop in a run that is bound by it, and run the sweep at 1 to 5 and the host
  loop;
* derive the outlines from the final synthesis and take both levels through global route with no
  overflow.
