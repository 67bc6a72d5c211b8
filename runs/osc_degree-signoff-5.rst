osc_degree: whole sign-off of the partition with four-cell transmit rings
=========================================================================

``signoff run signoff/osc_degree.toml`` on the partition built by ``make LEVEL=osc_degree final
gds views`` at commit 9451988 (RTL of commit f8236f2), with the power sources that the top's grid
gives for this partition. Every check ran; the output is under ``build/signoff/osc_degree``.

Verdict
-------

::

    SIGNOFF FAIL osc_degree (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

All layout, timing, deck, function and power checks passed, gatesim and coverage among them.
``mutants`` is open (listed in ``signoff/pending``). ``record`` failed because the figures in
``runs/signoff.csv`` are those of run osc_degree-signoff-4, before the transmit rings grew: the
partition has 1,095 more cells, 2.9% more cell area and 2.3% more power. The record is rewritten
by the next run with ``--record``.

Figures
-------

================================  ===================  ===================
Figure                            osc_degree-signoff-4  osc_degree-signoff-5
================================  ===================  ===================
Synthesized cells                 37,877               38,972
Die (um)                          880.32 x 1,621.62    889.92 x 1,636.74
Setup slack, worst mode (ns)      +0.339               +0.249
Hold slack, worst mode (ns)       +0.078               +0.037
Power at the workload (mW)        67.0                 68.6
IR drop                           0.12%                0.20%
Lines / branches covered          not run              98.2% / 96.5%
Mutants caught, all / control     not run              53.3% / 60.0%
DRC, LVS, antenna                 clean                clean
================================  ===================  ===================

::

    PASS  slack        63 of 63 items passed, 130 s
    PASS  gatesim      18 of 18 items passed, 326 s
    PASS  lvs          10 of 10 items passed, 491 s
    PASS  ir           2 of 2 items passed, 671 s
            note: static, with ideal supplies: VDD at the 301 points of power.sources; VSS at the 301 points of power.sources
    OPEN  mutants      0 of 2 items passed, 775 s
            fail all: 53.333 % (at least 85), 16 of 30 caught (9 others proved equivalent, 1 set aside)
            fail control: 60 % (at least 70), 12 of 20 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1198 s
            note: density was not checked

The partition's mutants are drawn from the partition's modules alone, so its survivors differ
from the top's draw (20 of 30 and 11 of 20 in the coverage and mutants run of the same RTL at
the top). Among them: ``rx_framer`` end-of-mark search, ``rx_buffer`` channel pick and full
queue, ``hdlc_tx`` accumulator and discard, ``tx_framer`` spare stamp, ``hdlc_rx`` CRC check and
octet alignment, ``degree_regs`` ``TX_MARK_LO`` read, and ``rx_overhead`` word check.

Own checks on the same layout
-----------------------------

* Electromigration (``scripts/check_em.py`` on this run's current files): 0 failures, worst
  ratio 0.717 on Metal1, 0.141 on Metal4, 0.096 on Metal5, 0.023 on TopMetal1.
* Scan shift (``make LEVEL=osc_degree scan-shift``): 8 of 8 chains pass.
* Layout report (``make LEVEL=osc_degree check-layout-report``): utilization 68.11%, clk insertion
  0.33 to 0.50 ns at the fast corner; 10 of 10 pass.
* The layout tool's own figures after the final stage: setup +0.423 ns, hold +0.044 ns.

Not run: density in drc (the command's own note).
