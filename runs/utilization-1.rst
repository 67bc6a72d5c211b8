Utilization 1: synthesis effort for the floorplan utilization
=============================================================

The release 1.3 repairs left the floorplan utilization at 63.06% of the partition's core and
65.06% of the top's core less the partitions, over the specification's 62% and 64% and their one
point of tolerance. The outlines stay, because they went to chip integration, and the die area goals
leave the partition 3,300 um2 and the top 16,900 um2 of growth, which a wider partition spends four
times over at the top. The cells had to shrink.

Synthesis trades all spare time for area at the given clock, so a longer search at the same clock
gives a smaller netlist with the same registers. Each level was synthesized and laid out from the
same RTL (commit 95fe7b6) in a build folder of its own, with only the ``synthesize`` line changed.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - default effort
     - high effort
     - max effort
   * - partition cells, area after synthesis
     - 40,461, 819,530 um2
     - 40,137, 815,389 um2
     - 38,792, 808,262 um2
   * - partition at the floorplan
     - 63.06%
     - 62.79%
     - 62.39%
   * - partition placed setup, overflow, routed setup
     - +0.246 ns, 1 track, +0.158 ns
     - +0.269 ns, 0, +0.122 ns
     - +0.294 ns, 1 track, +0.177 ns
   * - top cells, area after synthesis
     - 72,300, 1,667,671 um2
     - 70,804, 1,661,433 um2
     - 70,730, 1,663,202 um2
   * - top at the floorplan
     - 65.06%
     - 64.99%
     - 64.93%
   * - top placed setup, overflow
     - +0.113 ns, 72 tracks on 67 edges
     - +0.068 ns, 75 on 72
     - +0.112 ns, 39 on 35
   * - top routed repair, ECO
     - -0.545 ns, +0.033 ns in 1 round
     - -0.660 ns, +0.051 ns in 2 rounds
     - -0.485 ns, +0.076 ns in 1 round
   * - top routed utilization (band 63% to 74%)
     - 73.84%
     - 74.05%
     - 73.97%

A fourth build, high effort with the goal ``area``, gave 812,530 um2 and 62.7% in the partition,
but at the top 65.0% at the floorplan (1,664,300 um2 after synthesis), -0.699 ns after placement
and -1.023 ns after six ECO rounds, so it was dropped.

Max effort is the flow's setting from commit 54ec78b. High effort alone met both floorplan figures,
but left the top only 282 um2 under 65% and its routed utilization over the layout report's band.
Growing the top's die by 7.68 um within its area goal would have given the top about 64.7% with
the default netlist; it was not made, because max effort meets both levels inside the outlines
that integration holds.

Not checked here: the sign-off command ran on none of these trial layouts. The release layout
with max effort is in run record release-1.3.
