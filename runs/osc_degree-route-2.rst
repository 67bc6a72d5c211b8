osc_degree: slack lost between global and detailed route
=========================================================

With the rows cut back, the partition routed with no violation and no antenna fault. Timed on the
extracted wires, though, it missed setup at the slow corner on one CRC path, and hold into the
SRAMs at the fast corner was down to 19 ps::

    final: slow corner setup wns -0.013 ns, tns -0.013 ns, hold wns 0.075 ns, tns 0.000 ns
    final: fast corner setup wns 0.929 ns, tns 0.000 ns, hold wns 0.019 ns, tns 0.000 ns

The setup path ran from ``g_hdlc_tx[1].u_hdlc_tx.state[2]`` through eight XOR levels to
``g_hdlc_tx[1].u_hdlc_tx.crc[25]``, with 163 ps of clock skew against it. The hold path was
``u_rx_buffer.ram0_din[8]`` to ``u_rx_ram0.u_ram/A_DIN[8]``, where the SRAM's hold time is
0.330 ns and its clock lead over the registers shrinks to about 50 ps at the fast corner.

Cause
-----

The repair at global route aimed at 50 ps of setup margin, and the routes' estimate read the CRC
paths about 0.3 ns better than the extraction. The hold repair used the registers' margin of
0.1 ns for the SRAM pins too, and the extraction took most of it.

Fix
---

The setup margin of both repairs went from 0.05 to 0.15 ns, and the SRAM clock pins get 50 ps
more hold uncertainty than the registers in the flow's repair sessions (``sram_hold_margin``).

=============================  ========  ========
Figure (extracted)             Before    After
=============================  ========  ========
Setup WNS, slow corner         -0.013    0.108
Setup TNS, slow corner         -0.013    0.000
Hold WNS, fast corner          0.019     0.056
Router violations              0         0
Antenna faults                 0         0
=============================  ========  ========

The extraction here is the platform's nominal one. Sign-off reads the slow corner with 12% more
capacitance, which osc_degree-signoff-1 showed to be worth about 0.16 ns on these paths.
