Gate-level runs: the bench's reset start
========================================

The sign-off command's gate-level check runs every bench run on the synthesized and the final
netlist from three random start states and from all ones. In the top's whole sign-off
(pointsman_osc-signoff-4) every run of the routed top failed from the third random start state,
while the synthesized netlist and the other start states passed::

    ERROR scoreboard: unknown frame of 2 bytes at host at cycle 1 (first bytes b8 b8 00 00)
    ERROR [cycle 2] partial tkeep 7 before tlast on host_out

Cause
-----

The bench declared ``rst_n``, ``rst_axi_n`` and ``trst_n`` low from time 0, so no falling edge
reached the asynchronous resets of the gate-level models. More important for this failure, the
host output monitor took every beat while fewer than six ``clk`` edges had seen ``rst_n`` low.
That rule is right for a reset in mid-traffic, where the ports may still transfer until the core
reset is inside. At power-on the output registers hold their start state until then, and from the
third start state the routed netlist's host output register showed a 2-byte frame.

Fix
---

The pins now start high and fall a quarter ``clk`` period after time 0, before the first ``clk``
edge. The bench takes no host output beat or transmit line word, and measures no ``clk_axi_out``
pulse, until the first core reset is inside. The reset sequence and its lengths (20 ``clk`` cycles
for the first reset, the specification's minimum lengths in ``test=resets``) are unchanged, and
so are the checks. The flush monitor's state now starts idle, because a random start could
otherwise land it in an active state before its receivers exist.

Results
-------

The gate-level check alone was run on copies of the final netlists of both levels (layouts
pointsman_osc-route-6 and osc_degree-route-8) with ``signoff run --only gatesim``.

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - Top, synthesized netlist
     - 12 of 12 runs pass from every start
     - 12 of 12 runs pass from every start
   * - Top, final netlist
     - 0 of 12, every run fails from seed3
     - 12 of 12 runs pass from every start
   * - Partition, both netlists
     - 24 of 24 (osc_degree-signoff-8)
     - 24 of 24

The top's check took 962 s and the partition's 770 s. At RTL, ``tb/run_bench.sh resets regs leak
hdlc`` passes all four runs, and the same four runs from random start states 1 to 3
(``+verilator+rand+reset+2``) pass all twelve.

To see which half of the fix mattered, the final top netlist was built once more with the new
reset start but with the monitors judging from the first cycle. Seven runs (workload, framing,
hdlc, switch, leak, regs and resets) then still failed from seed3 with the same 2-byte frame in
cycle 1, and passed from seeds 1 and 2. The falling edge alone does not clear the host output
register, which is reset through the six-edge chain of the core reset, so the monitors' wait is
what the check needs.

Not run: the other sign-off checks, and eight of the twelve bench runs at RTL.
