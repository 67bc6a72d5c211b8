osc_degree: whole sign-off of the routed partition
==================================================

The whole sign-off ran once on the routed partition of osc_degree-route-5 (RTL of commit 7ad9bd2
for the partition, flow of commit 6a25260, configuration of commit c15443d) and recorded its
figures in ``runs/signoff.csv``. It ended in ``SIGNOFF FAIL`` with 25 checks passed::

    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload of pointsman_osc_tb does not pass on
            the RTL as Yosys reads it: ... 576 all-ones frames in the workload were not delivered
    FAIL  gatesim      16 of 18 items passed
            fail synth/test=switch,seed=4: fails from seed1, seed2, seed3, ones: ... 11 frames
            on flows with room were lost
    OPEN  bench        11 of 12 items passed
    SIGNOFF FAIL osc_degree (not signed off): 25 passed; failed: coverage, mutants, gatesim;
    open: bench

Layout, timing and decks all passed: placement, macros, grid, routing, antennas, DRC, LVS, static
IR drop, power, equivalence, the RTL check, structure, crossings, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions.

===================================  ==============
Figure                               Value
===================================  ==============
Setup slack, worst mode and corner   0.339 ns
Hold slack, worst mode and corner    0.078 ns
Cells after synthesis                37,877
Cell area                            803,723 um2
Die area                             1.428 mm2
Power on the workload                67.0 mW
Wire length                          1.956 m
Timed endpoints                      63,686
===================================  ==============

Causes
------

``coverage`` and ``gatesim`` fail on the testbench run ``test=switch``, which also fails at RTL:
back-to-back 128-byte frames on one channel at line rate lose 11 of 112 frames, because the
two-cell transmit ring takes the next two-cell frame only after the current one has drained. Both
netlists fail it the same way from every start state, and pass every other run.

``mutants`` could not start: its baseline, the RTL as Yosys reads it, fails the workload run with
every payload channel's frames counted bad (RX_BAD of 4 on each degree) and no host frame
matched, while the simulator passes the same run on the RTL, the synthesized netlist and the final
netlist. Some construct is therefore read differently by Yosys. Its reader warns only about the
per-channel temporaries ``releases``, ``flushed``, ``took`` and ``pushed`` that ``tx_buffer``
declares inside its reset flip-flop block (line 352: "asynchronous load value missing"); a frame
corrupted there at transmit would be counted bad by the next degree's receiver, which matches the
symptom. This is the first thing to change; it was not tried in this run. The mutant analysis and
the coverage check wait for it and for ``test=switch``.

All three are listed in ``signoff/pending``. The partition is not signed off.
