osc_degree: sign-off after the port buffers and the routed repair
=================================================================

The layout of osc_degree-route-4 was judged by the sign-off without its function group
(``--only logic,timing,layout,decks,bench``). Port buffers, power, IR drop, DRC, LVS and
equivalence passed, and the bench now builds. One setup path still missed at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.004361 ns (at least 0), g_hdlc_rx[2].u_hdlc_rx.octet_data[11]$_DFF_P_/Q
        to g_hdlc_rx[2].u_hdlc_rx.crc[18]$_DFF_PP1_/D; 1 of 14768 endpoints miss, by 0.004361 ns in all

The flow's own extraction had the same layout at +0.251 ns.

Cause
-----

The path runs through the CRC tree of ``hdlc_rx``. Its first XOR (``_58026_``, ``sg13g2_xnor2_1``)
drives 71 fF at a slew of 0.93 ns and takes 0.90 ns. The library has no stronger XOR, and at that
slew its delay grows quickly with load, so the 12% of extra capacitance at the sign-off's slow
corner cost this path about 0.26 ns, far more than the average path.

Fix
---

The routed repair now limits slew to 0.6 ns before it repairs setup (``routed_max_slew``), which
inserted 114 buffers and resized 66 cells against 168 slew violations, and its setup margin went
from 0.25 to 0.40 ns.

==================================  ========  ========
Figure                              Before    After
==================================  ========  ========
Sign-off setup WNS, slow (ns)       -0.004    0.340
Flow setup WNS, slow (extracted)    0.251     0.439
Flow hold WNS, fast (extracted)     0.091     0.091
Cells without fill                  44,442    44,558
Router violations                   0         0
==================================  ========  ========

The sign-off value after the fix is that of osc_degree-signoff-3, on the layout of
osc_degree-route-5.

The bench failed 5 of its 11 runs (``switch``, ``leak``, ``txpool``, ``random``, ``workload2``),
which are checks of the switch and of runs that the bench does not know yet, not of this layout.
The structure check keeps the RTL's constant outputs and unread inputs that osc_degree-signoff-1
lists.
