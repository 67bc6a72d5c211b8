pointsman_osc: top at 64% with the switch SRAMs in pairs (second floorplan attempt)
===================================================================================

The switch band of run pointsman_osc-groute-1 overflowed on the east-west buses between the bank
scheduler and the four SRAMs spread along the south edge. This attempt stacked the SRAMs in two pairs
at the middle of the band (``switch_sram_pairs``), each pair's pins facing a 100 um strip of logic
between its macros, the pairs 120 um apart, so that every bank bus ends near the queue manager and the
scheduler at the band's centre. The partition and the east column were those of run
pointsman_osc-groute-2. The run was made in a scratch build folder with the flow of the commit that
adds this record and the settings ``switch_sram_pairs 1``, ``sram_strip 100``, ``sram_pair_gap 120``.

::

    macros: u_switch.u_buf_ram0.u_ram MX  at   1252.32      7.56 to   2036.80    126.34
    macros: u_switch.u_buf_ram1.u_ram R0  at   1252.32    230.58 to   2036.80    349.36
    macros: u_switch.u_buf_ram2.u_ram MX  at   2156.80      7.56 to   2941.28    126.34
    macros: u_switch.u_buf_ram3.u_ram R0  at   2156.80    230.58 to   2941.28    349.36
    cts: slow corner setup wns 0.356 ns, tns 0.000 ns, hold wns 0.154 ns, tns 0.000 ns
    [INFO GRT-9038] Overflow: 46421 tracks on 14980 gcell edges, 7643 edges short of tracks.
    [INFO GRT-9011] Tightest area (3902.4, 1224.0) (3931.2, 1252.8) um: 744% of what detailed routing can fill; 7.0% of the die is above 100%.

Besides the east column's overflow of run pointsman_osc-groute-2, the band now overflows around the
pair block (``pictures/pointsman_osc-groute-4-congestion.png``): the SRAM read data
(``u_buf_ram2.dout``, ``u_buf_ram3.dout``) and the egress units' transmit data
(``txq_data``) crowd the 120 um between the pairs and the strip above them, because every degree's
cells now enter and leave through the middle 1.7 mm of the band, while the spread row let each
degree reach the bank beneath it. The horizontal overflow tripled (6,640 crossings against 2,175).

=================================  ========================  ========================
Figure                             SRAMs along the south     SRAMs in pairs
=================================  ========================  ========================
Overflow, last pass (tracks)       34,224                    46,421
Edges short of tracks              5,451                     7,643
Share of the die above 100%        2.9%                      7.0%
=================================  ========================  ========================

The pairs were dropped; the SRAMs stay along the south edge.
