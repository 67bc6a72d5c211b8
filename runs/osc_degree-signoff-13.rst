Partition sign-off on the changed transmit path
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit 361616d, which holds the
transmit changes of run record tx-rate-2, the partition on its release 1.1 outline, the wire
estimates fitted to extraction and the full global route after its repair. The partition's
routed DEF and netlist are those of run osc_degree-route-16 in the project's build (same SHA-256).
``signoff run signoff/osc_degree.toml --record`` (run osc_degree-signoff-13) passed 28 checks and
failed one::

    FAIL  rtl          5 of 6 items passed, 3398 s
            fail registers: 1177 of 7121 registers' next states differ from the RTL: g_hdlc_tx[0].u_hdlc_tx.acc[0], ...
            note: 429 registers of the RTL have no partner: u_tx_buffer.engine_frames[2], ...
    SIGNOFF FAIL osc_degree (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The check's list of points that it could not prove holds 709 registers of ``u_tx_buffer``, the
transmit engines' CRC and abort flags and ``u_degree_regs.cfg_rdata`` that it could not pair, and
the registers that they feed. The same netlists pass the equiv check of the run (7,569 of 7,569
registers equal to the synthesized netlist), every gate-level run (24 of 24), and the project's
equivalence check in CI on commit 43afcc0, where the equivalence checker proves the synthesized netlist equal to
the RTL from reset with registers not paired one to one, and the routed netlist equal to the
synthesized one register by register. Synthesis joins registers of the changed transmit buffer and
engines that are equal from reset on, so the modules are listed under ``[[retimed]]`` with that
reason, and what they feed rests on the check's random runs. ``signoff run
signoff/osc_degree.toml --only rtl`` on the same netlist then passed (run osc_degree-signoff-14)::

    PASS  rtl          6 of 6 items passed, 275 s

A whole run with the ``[[retimed]]`` table was not made, so the partition has no whole SIGNOFF
PASS on this RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - osc_degree-signoff-12 (release 1.1)
     - osc_degree-signoff-13
   * - setup, hold (worst mode and corner)
     - +0.141 ns, +0.059 ns
     - +0.291 ns, +0.067 ns
   * - recovery, removal
     - +1.047 ns, +0.398 ns
     - +1.173 ns, +0.382 ns
   * - cells after synthesis
     - 39,499
     - 40,264
   * - cell area after routing, routed utilization
     - 837,386 um2, 68.25%
     - 863,852 um2, 70.08%
   * - power, IR drop VDD and VSS
     - 69.1 mW, 0.06% and 0.05%
     - 69.1 mW, 0.065% and 0.048%
   * - coverage of lines and branches, mutants all and control
     - 98.9%, 96.6%, 90%, 75%
     - 98.96%, 95.91%, 90%, 75%
   * - gatesim, DRC, LVS
     - 24 of 24, clean, clean
     - 24 of 24, clean, clean
   * - ``bench_line_words_per_cycle``
     - 1.0000 (line words)
     - 1.0000 (data words per payload slot)

The mutants' survivors include two in the changed engine (``hdlc_tx.sv`` line 428, a bit of the
accumulator's cut mask, and line 333, ``s1_open`` stuck at 1), and six in the receive buffer,
destuffer, receive engine, overhead and degree registers. No test was added for them in this run.
