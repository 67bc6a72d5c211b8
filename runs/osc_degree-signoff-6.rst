osc_degree: whole sign-off of the final partition, recorded
===========================================================

``signoff run signoff/osc_degree.toml --record`` from a clean checkout of commit 8431fef, on the
partition built at commit 6342dfd (tie cells at the constant outputs; run osc_degree-route-7),
with the eleven-run testbench and the power sources of the top grid with 14 um TopMetal2 straps.
Its figures are in ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL osc_degree (not signed off): 27 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   27 of 28 items passed, 142 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    FAIL  mutants      1 of 2 items passed, 872 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (9 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      22 of 22 items passed

The mutants row was added to ``signoff/pending`` after the run had started, so the run counts
the miss as a failure. ``scan_in[0]`` reached a flip-flop's scan input with no buffer, because
repair had removed the buffer that the chain step puts at the pin; commit ad4bd82 keeps that
buffer untouchable, and no layout has been built with it yet.

Figures
-------

================================  ====================  ====================
Figure                            osc_degree-signoff-5  osc_degree-signoff-6
================================  ====================  ====================
Setup slack, worst mode (ns)      +0.249                +0.384
Hold slack, worst mode (ns)       +0.037                +0.012
Power at the workload (mW)        68.6                  69.8
IR drop                           0.20%                 0.11%
Lines / branches covered          98.2% / 96.5%         98.6% / 96.8%
Mutants caught, all / control     53.3% / 60.0%         66.7% / 75.0%
Testbench runs                    9                     11
DRC, LVS, antenna                 clean                 clean
================================  ====================  ====================

Electromigration on this run's current files (``scripts/check_em.py``): 0 failures, worst
ratios 0.749 on Metal1, 0.141 on Via1 to Via3 and on Metal4, 0.093 on Metal5, 0.022 on TopMetal1.
Scan shift (8 of 8), the layout report (10 of 10) and the four-state reset simulation of the
final netlists (6 of 6) pass on the same layout.

The ten surviving mutants of the partition's draw are in the receive buffer's channel pick, close
and error paths, the transmit buffer's flush, the destuffer's run counter, hdlc_tx's accumulator,
the transmit framer's spare stamp, the BIST memory enable and the reset synchronizer.
