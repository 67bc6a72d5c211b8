pointsman_osc: whole sign-off of the final top
==============================================

``signoff run signoff/pointsman_osc.toml --record`` at commit 8a8f7e5, on the layout of run
pointsman_osc-route-6 (commit 14c9e44) and the partition's passing run osc_degree-signoff-8. A run
with some checks only (``--only slack,placement,crossings``) had shown the slack misses first, and
they were listed before this run; the rows of commits d27959d to eeb11ea came during it.

::

    FAIL  electrical   25 of 28 items passed, 310 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_switch.u_buf_ram1.u_ram/A_DIN[56] 0.8081 ns (at most 0.5952)
            fail slew/scan/slow_1p08V_125C: 1 pins over; worst u_switch.u_buf_ram1.u_ram/A_DIN[56] 0.8081 ns (at most 0.5952)
            fail slew/mbist/slow_1p08V_125C: 1 pins over; worst u_switch.u_buf_ram1.u_ram/A_DIN[56] 0.8081 ns (at most 0.5952)
    OPEN  slack        67 of 72 items passed, 316 s
            fail setup/func/slow_1p08V_125C: -0.072377 ns (at least 0), host_out_tready to u_switch.u_host_out.u_pins.count[3]$_DFF_PP0_/D; 8 of 33203 endpoints miss, by 0.2843 ns in all [open: setup miss
            fail hold/scan/fast_1p32V_m40C: -0.072468 ns (at least 0), rst_n to u_reset_ctrl.u_core_sync.meta$_DFF_P_/D; 2 of 49212 endpoints miss, by 0.09912 ns in all [open: hold misses in scan mode by 
    PASS  coverage     3 of 3 items passed, 1199 s
    FAIL  clocks       27 of 30 items passed, 1230 s
            fail slew/func/typ_1p20V_25C: 287.28 ps (at most 150), u_clock_divider.divided$_DFF_P_/CLK; 1 of 16144 pins over
            fail slew/scan/typ_1p20V_25C: 287.28 ps (at most 150), u_clock_divider.divided$_DFF_P_/CLK; 1 of 16144 pins over
            fail slew/mbist/typ_1p20V_25C: 287.28 ps (at most 150), u_clock_divider.divided$_DFF_P_/CLK; 1 of 16144 pins over
    FAIL  gatesim      12 of 24 items passed, 1453 s
            fail final/test=workload: fails from seed3: BENCH FAIL, after: ERROR scoreboard: unknown frame of 2 bytes at host at cycle 1 (first bytes b8 b8 00 00); see /var/cache/pointsman/build/signoff/p
    PASS  ir           2 of 2 items passed, 1565 s
    PASS  lvs          11 of 11 items passed, 1856 s
    PASS  mutants      2 of 2 items passed, 2649 s
    PASS  drc          3 of 3 items passed, 4190 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL pointsman_osc (not signed off): 26 passed; failed: gatesim, clocks, electrical; open: slack; not applicable: frozen, rebuilt, faults, record

The top is not signed off. Twenty-six checks pass, DRC and LVS among them, with the partition's
passing run behind ``levels`` and the die within its goal. ``slack`` is open under the rows listed
before the run. ``electrical``, ``clocks`` and ``gatesim`` fail: their rows were added to
``signoff/pending`` while the run went on, so the run counts them as unlisted.

====================================  =======================  =======================
Figure                                pointsman_osc-signoff-3  pointsman_osc-signoff-4
====================================  =======================  =======================
Verdict                               FAIL (27 pass)           FAIL (26 pass)
Utilization at the floorplan          51.8%                    64.5%
Die (um2)                             9,472,740                8,833,109
Setup slack, slow (ns)                -0.120                   -0.072
Hold slack (ns)                       +0.052                   -0.072 (scan)
IR drop, VDD / VSS                    0.89% / 0.71%            0.55% / 0.50%
Power (mW)                            424.7                    423.4
Synthesized cells                     70,856                   71,245
DRC, LVS                              clean                    clean
Mutants, all / control                86.7% / 85.0%            90% / 80%
Coverage, lines / branches            98.8% / 95.9%            98.9% / 95.9%
====================================  =======================  =======================

Causes of the misses
--------------------

``slack``: the 8 setup endpoints start at ``host_out_tready``, whose 2.8 ns budget is counted from
the clock's mean arrival at the port registers, and end in the host output buffer's count and
pointer registers, which stand in their region under the pins. The flow read its worst path at
+0.003 ns after three ECO rounds; the sign-off command's port budget for this pin leaves 0.075 ns
less. The scan-mode hold misses are at the first stage of ``rst_n``'s synchronizer, which now
stands beside its pin (commit 14c9e44): against the tester's zero input delay the data arrives
before the flip-flop's hold time. The flow drops hold from the reset pins, so no repair pads the
path; a build that kept the check (run pointsman_osc-route-7) left 147 router violations after the
routed repair and was dropped.

``electrical``: ``u_switch.u_buf_ram1.u_ram/A_DIN[56]`` reaches 0.808 ns of slew. The routed
repair holds slews to 0.35 ns, but the ECO's rounds repair only setup and hold, and one of them
lengthened this net; the flow's final report shows the same pin at 0.80 ns.

``clocks``: the clock divider's flip-flop is clocked early on purpose, from the net
``clknet_leaf_0_clk``, which also drives two upper-level buffers of the tree across the band, so
its clock pin sees 287 ps of slew at the typical corner.

``gatesim``: every run of the routed top fails from the third random start state, while the
synthesized netlist and the other start states pass. The bench starts ``rst_n`` low at time 0, so
no falling edge reaches the asynchronous resets in the zero-delay simulation, and the host output
registers show their random start state in cycles 1 and 2 as a 2-byte frame. In silicon the
resets act on their level. The bench's reset sequence was not changed in this run.
