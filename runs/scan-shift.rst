Scan shift through the final netlists
=====================================

``make scan-shift`` shifts every chain of a level's final routed netlist in the simulator, in
four states from X, with the kit's cell and SRAM models and no specify blocks. At the top, each
chain runs from ``scan_in[k]`` through the four partitions' netlists and then through the top's
own flip-flops, so the top's run covers the partitions' chains as well. ``make reports`` runs it
at both levels and writes the tables below.

Each run shifts in test mode at the 50 ns scan period. The pattern is a flush of zeros, a one
walking down each chain (one cycle later in each chain, so two crossed chains show different
lengths), zeros, a random sequence longer than the longest chain and a final flush. Each chain's
length is measured by its walking one and held to the length that the chain step stitched, and
the random sequence must come out unchanged at that length.

.. table scan-runs

=============  ===============================================================================================  ======  ==============  ===========  ======
Level          Layout                                                                                           Chains  Cycles shifted  Period (ns)  Passed
=============  ===============================================================================================  ======  ==============  ===========  ======
osc_degree     run osc_degree-route-22 (commit 6705dfd), sign-off osc_degree-signoff-23 (commit 92d5600)        8       3,972           50           8 of 8
pointsman_osc  run pointsman_osc-route-26 (commit 6705dfd), sign-off pointsman_osc-signoff-17 (commit 92d5600)  8       23,512          50           8 of 8
=============  ===============================================================================================  ======  ==============  ===========  ======

.. end of table

.. table scan-chains

=============  =====  ======  ========  ======
Level          Chain  Length  Stitched  Result
=============  =====  ======  ========  ======
osc_degree     0      955     955       passed
osc_degree     1      955     955       passed
osc_degree     2      955     955       passed
osc_degree     3      955     955       passed
osc_degree     4      954     954       passed
osc_degree     5      954     954       passed
osc_degree     6      954     954       passed
osc_degree     7      954     954       passed
pointsman_osc  0      5,840   5,840     passed
pointsman_osc  1      5,840   5,840     passed
pointsman_osc  2      5,839   5,839     passed
pointsman_osc  3      5,839   5,839     passed
pointsman_osc  4      5,835   5,835     passed
pointsman_osc  5      5,835   5,835     passed
pointsman_osc  6      5,835   5,835     passed
pointsman_osc  7      5,835   5,835     passed
=============  =====  ======  ========  ======

.. end of table

From the top's run::

    scan_shift: shifting 23324 cycles of 50 ns, longest chain allowed 5801
    scan_shift: chain 0 length 5793 (stitched 5793) passed
    scan_shift: 8 passed, 0 failed

``make scan-shift-bad`` fails on a partition netlist whose chains 2 and 5 are crossed. Capture
is not simulated, and no ATPG has been run.
