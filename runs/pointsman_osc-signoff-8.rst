Top sign-off on the changed transmit path
=========================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 361616d ran
``signoff run signoff/pointsman_osc.toml --record`` (run pointsman_osc-signoff-8) after the
partition's run (osc_degree-signoff-13). The top's routed DEF is that of run
pointsman_osc-route-19 in the project's build (same SHA-256). The run passed 29 checks and failed
the levels check alone, because the partition's report of run osc_degree-signoff-13 says FAIL (on
its rtl check, see that record)::

    PASS  slack        72 of 72 items passed, 553 s
    PASS  rtl          6 of 6 items passed, 2066 s
    PASS  lvs          11 of 11 items passed, 2068 s
    PASS  gatesim      24 of 24 items passed, 2614 s
    PASS  ir           2 of 2 items passed, 2985 s
    PASS  mutants      2 of 2 items passed, 4623 s
    PASS  drc          3 of 3 items passed, 6510 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail osc_degree: build/signoff/osc_degree/report.json says FAIL
    SIGNOFF FAIL pointsman_osc (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

DRC reported 108 minutes into the run, against 31 in the run of release 1.1, and its extra
rules ran for more than 70 minutes on one core; the cause was not looked into.

``signoff run signoff/pointsman_osc.toml --only rtl`` on the same netlist also passed on its own
(run pointsman_osc-signoff-9, 6 of 6 items). A ``[[retimed]]`` table like the partition's matched
nothing at the top, which holds the partitions as hardened blocks, and was taken out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - pointsman_osc-signoff-7 (release 1.1)
     - pointsman_osc-signoff-8
   * - setup, hold (worst mode and corner)
     - +0.111 ns, +0.052 ns
     - +0.259 ns, +0.088 ns
   * - recovery, removal
     - +0.322 ns, +0.282 ns
     - +0.242 ns, +0.286 ns
   * - cells after synthesis
     - 71,245
     - 71,331
   * - routed utilization (layout report)
     - 73.71%
     - 73.35%
   * - IR drop VDD and VSS
     - 0.51% and 0.40%
     - 0.51% and 0.40%
   * - electromigration, worst Metal1 and TopMetal2 (make check-em)
     - 0.890 and 0.867
     - 0.696 and 0.880
   * - power at the peak workload
     - 422.6 mW
     - 426.9 mW
   * - global-route overflow handed to detailed routing
     - 17,080 tracks
     - 26 tracks

The slacks above were read from the run's timing tables (``timing/*/*/sta.tsv``), the same
tables from which the partition's report gives +0.291 ns and +0.067 ns. The IR figures are from
the run's IR logs. The electromigration figures come from ``make check-em`` on this run's current
files. The run gives 426.9 mW (422.6 mW in release 1.1) and writes the top's figures to
``runs/signoff.csv``.
