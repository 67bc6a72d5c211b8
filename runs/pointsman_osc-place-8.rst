pointsman_osc: buffer chains on wide nets
=========================================

Once the partition's timing views were written without on-chip variation (the top derates their
arcs itself), the top's worst path became the BIST pattern, at -5.667 ns::

    0.000 ^ u_switch.bist_pattern_2/CLK (sg13g2_sdfrbpq_2)
    0.388 v u_switch.bist_pattern_2/Q (sg13g2_sdfrbpq_2)
    0.556 v rebuffer12218/X (sg13g2_buf_8)
    0.683 v rebuffer12224/X (sg13g2_buf_16)
    ...                                          (about fifty buffers of 0.11 ns)
                   -5.667   slack (VIOLATED)

Cause
-----

``bist_pattern_2`` drives ``pattern_issue`` and the 64 ``A_BIST_DIN`` pins of all four switch SRAMs,
which lie along 4 mm of the south edge. Timing-driven global placement buffered that net as a chain
of about fifty closely spaced buffers from one end of the band to the other. The chain was already
in the global placement's database, so timing repair after placement inherited it.

Placement without timing weights has no such chains, but then ``scan_en``, which reaches every scan
flip-flop under a 2.5 ns input delay in the flow's constraint mode, got no tree that met it, and the
top's total negative slack rose. The runs on the same inputs:

=====================================  ==========  ===========  ==========
Run                                    ``clk``     TNS          Failing
=====================================  ==========  ===========  ==========
Partition views of place-8, weights    -5.667      -4,349.769   not counted
Same views, no weights (place-9)       -2.587      -1,586.658   not counted
Newer views, no weights (place-10)     -2.599      -5,868.950   9,852
Newer views, weights (place-11)        -1.463      -938.047     3,370
Weights, chains taken out (place-12)   -1.497      -1,346.853   4,949
=====================================  ==========  ===========  ==========

The partition met setup in both modes (``clk`` 0.295 ns with weights, 0.249 ns without, place-5).

Fix
---

Global placement keeps its timing weights, and after it every buffer tree that a cell drives is
taken out whole where its deepest chain is longer than 12 buffers; port buffers stay. Design repair
then builds those trees again. At the top this removed 2,593 buffers, and at the partition none. Runs
place-8 and place-12 have the same inputs.

The fix treats the symptom. ``bist_pattern_2`` should be one register for each SRAM bank, and
``scan_en`` needs a tree that the clock tree stage builds or a budget of its own in the flow's
constraint mode. The top's worst paths are now those of pointsman_osc-place-6 again, led by
``host_out_tready`` at -1.497 ns.
