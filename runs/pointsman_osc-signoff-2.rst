pointsman_osc: first whole sign-off of the top, stopped in drc
==============================================================

``signoff run signoff/pointsman_osc.toml --record`` on the top of run pointsman_osc-route-2
(commit f3a1973) with the partition of run osc_degree-route-6, after the partition's whole run
osc_degree-signoff-5. The run was started from the working tree while the testbench was being
extended there, so its bench, coverage, gatesim and mutants results belong to an unfinished
testbench and are not used. It was stopped after 60 minutes, with drc's last deck still running
and its other five decks clean, so it has no verdict.

Results
-------

27 checks finished. Every layout, deck and timing check passed but these:

::

    FAIL  electrical   19 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_degree3/tx_data[9] 333.9 fF (at most 300), u_degree3/tx_data[1] 314.2 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 16 pins over; worst u_degree3/txq_open[5] 84.98 fF (at most 75), u_degree4/txq_open[5] 84.82 fF (at most 75)
    FAIL  slack        70 of 72 items passed
            fail setup/func/slow_1p08V_125C: -0.078757 ns (at least 0), host_out_tready to u_switch.u_host_out.u_pins.out_cell_end$_DFFE_PP0P_/D; 2 of 33017 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.83808 % (at most 0.8), 10.1 mV at clkbuf_leaf_1680_clk (4327.18, 1530.41)
            fail drop/VSS: 0.82917 % (at most 0.8), 9.95 mV at clkbuf_leaf_636_clk (2086.44, 90.343)
    PASS  clocks       30 of 30 items passed
    PASS  lvs          11 of 11 items passed
            note: black boxes, not checked inside: osc_degree (passed in build/signoff/osc_degree/report.json)

Power was 419 mW with each partition counted at the 68.6 mW of its own run.

Causes and fixes
----------------

================================  =================================================  ==========
Miss                              Cause and fix                                      Commit
================================  =================================================  ==========
``txq_open[3..6]`` over 75 fF     one tie cell 511 um from the pins drove all four;  6342dfd
                                  each constant output now has its own at its pin
``tx_data`` pins over 300 fF      hold cells legalized up to 1.2 mm away, because    6342dfd
                                  the north strip was closed; opened after placement
IR drop 0.84% and 0.83%           10 um TopMetal2 straps; now 14 um (0.43% in a      6342dfd
                                  later ``--only ir`` check)
``host_out_tready``, host inputs  pin logic placed up to 2 mm from its pins, and     33adb77
                                  slews to 0.6 ns that read 0.46 ns worse at sign-off;
                                  a region under the pins and 0.35 ns slews
================================  =================================================  ==========

Quick checks of the rebuilt top (``--only`` runs with their own output folders) then gave
electrical 28 of 28, clocks 30 of 30, ir 2 of 2 at 0.43%, and one setup endpoint at -0.120 ns
inside the switch, which is listed in ``signoff/pending``.
