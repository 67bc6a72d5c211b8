osc_degree: routed partition and its sign-off
=============================================

The partition was rebuilt from the committed RTL (37,880 synthesized cells, 7,262 flip-flops) with
the flow as it stands: scan stitching, clock tree, global route, detailed route, routed repair,
fill, GDS and views. The sign-off then ran without its function group
(``--only logic,timing,layout,decks``) and passed every check but ``structure``::

    FAIL  structure    5 of 7 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": txq_open[3], ...
            fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[10], ...
    SIGNOFF FAIL osc_degree (not signed off): 21 passed; failed: structure

Scan chains
-----------

Eight chains run from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge, each
through a lockup latch (``scan_lockup_k``, open while ``clk`` is low) and a port buffer. The
second stage of ``u_reset_sync`` follows its first stage on the same chain, so no chain ends on a
synchronizer's first stage. ``build/osc_degree/scan_chains.txt`` lists every chain in shift order.

=====  ===========  ==================
Chain  Flip-flops   Length (Manhattan)
=====  ===========  ==================
0      908          16.2 mm
1      908          15.6 mm
2      908          16.3 mm
3      908          15.5 mm
4      908          15.0 mm
5      908          14.2 mm
6      907          16.3 mm
7      907          15.1 mm
=====  ===========  ==================

Figures by stage
----------------

Setup is the slow corner and hold the fast corner, in ns. The flow's figures up to global route
are estimates, and from the detailed route on they come from the platform's nominal extraction.

==========================  =========  =========  =========  ===========  ==========
Stage                       Setup WNS  Setup TNS  Hold WNS   Overflow     Violations
==========================  =========  =========  =========  ===========  ==========
Clock tree, repaired        0.169      0.000      0.096
Global route, repaired      0.441      0.000      0.100      0
Detailed route              0.156      0.000      0.049                   0
Routed repair and fill      0.439      0.000      0.091                   0
Sign-off                    0.340      0.000      0.078                   0
==========================  =========  =========  =========  ===========  ==========

Global route left no edge short of tracks, and the routed layout has no antenna fault. The
sign-off's other figures:

=================================  ============================
Figure                             Value
=================================  ============================
Clock latency, slow corner         1.118 ns
Clock skew                         0.180 ns
Port skew                          0.104 ns
Clock slew, typical corner         57 ps
SRAM clock lead (flow, slow)       0.26, 0.22 and 0.41 ns
Cells placed (without fill)        44,558
Utilization                        67.8%
Power (bench workload)             67.0 mW
IR drop                            1.5 mV (0.12%)
DRC, LVS, router violations        0, clean, 0
=================================  ============================

The SRAM leads are ``u_rx_ram0``, ``u_rx_ram1`` and ``u_tx_ram`` in that order. Each SRAM hangs
on its own cell at the tree node that comes nearest 0.3 ns ahead of its read registers, so the
lead moves with the tree.

Not checked
-----------

The function group (bench, coverage, mutants, gate-level simulation) did not run on this layout.
The last bench run (osc_degree-signoff-2) built and failed 5 of its 11 runs on the switch and on
runs that the bench does not know yet. The scan chains have not been shifted in simulation. The
power sources in ``signoff/osc_degree.toml`` are the top's TopVia2 landing points from its last
placed grid; the partition is now 880.32 um wide, and the top must give those points again once
it places this abstract.
