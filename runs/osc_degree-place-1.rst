osc_degree: first placement
===========================

The partition was placed from its first full synthesis with global placement, design repair and
detailed placement only. Setup on ``clk`` missed by 0.161 ns, and the reset group by 0.630 ns::

    detail: setup wns -0.630 ns, tns -515.119 ns, hold wns -0.592 ns, utilization 66.6%
    detail: group clk            setup slack  -0.161 ns from u_rx_buffer.turn[2]/Q to u_rx_buffer.last_beat[3]/D
    detail: group asynchronous   setup slack  -0.630 ns from rst_n to u_tx_framer.b2_sum[3][6]/RESET_B

Cause
-----

The ``clk`` misses were ordinary gate paths that no step had sized for timing yet. The reset misses
come from the flow's constraint mode, which leaves ``test_mode`` free: ``rst_n`` then reaches every
flip-flop's reset pin through the bypass of ``reset_sync`` within 6.25 ns less its 3.5 ns input
delay. In the sign-off modes the bypass is either off (``func``, ``mbist``) or timed at 50 ns
(``scan``).

Fix
---

The detailed placement stage now repairs setup once with ideal clocks and legalizes again.

==============================  ========  ========
Figure                          Before    After
==============================  ========  ========
Worst setup slack, ``clk``      -0.161    0.091
Worst setup slack, all groups   -0.630    0.091
Total negative slack            -515.119  0.000
Worst hold slack                -0.592    -0.592
==============================  ========  ========

The worst path after repair was the read of ``u_tx_ram`` (``A_DOUT[23]`` to ``dout[23]``), which
led to the read-register fence of pointsman_osc-place-3. Hold is left to the clock tree stage.
