osc_degree: SRAM input registers fenced at the pins (not kept)
==============================================================

The partition was rebuilt by ``make LEVEL=osc_degree final views`` from the flow of run
osc_degree-route-13 (fitted wire estimates, slews repaired at global route, no setup repair
there), with one change in global placement: the registers that drive an SRAM's address, data and
enable pins alone join the fence of its read registers, which grows to hold them at half density.

The cause
---------

Global route of run osc_degree-route-13 ended its first routes with no overflow, but after its
repair it handed detailed routing 5 tracks, on vertical edges east of ``u_tx_ram``'s north-east
corner (453 to 533 um, 417 to 461 um) and in the 4.8 um strip between the die's west edge and the
SRAM column. Three of the five edges carried ``u_tx_buffer.ram_din`` nets, and earlier runs showed
``ram_addr``, ``ram_men`` and ``u_rx_buffer.ram1_din`` at the same places. The SRAMs
face their pins to the logic, ``u_tx_ram`` upwards at 496.78 um, but the registers that drive
those pins were placed by their other connections:

::

    u_tx_buffer.ram_addr      8  x    432..   449  y    389..   465
    u_tx_buffer.ram_din      32  x    432..   836  y    170..   344
    u_rx_buffer.ram0_din     32  x     25..   432  y    155..   529
    u_rx_buffer.ram1_din     32  x      5..   432  y    204..   533

``u_tx_ram``'s address stood beside its east edge and its write data 150 to 330 um below its pin
edge, and some of ``u_rx_ram0``'s and ``u_rx_ram1``'s write data stood above ``u_tx_ram``, so
their wires climbed round the column's corners to reach the pins.

The fix
-------

Where a level sets ``sram_input_fence``, global placement follows each SRAM input pin through
buffers and inverters to the register that drives it, and fences that register with the read
registers, if the net feeds nothing else. Each of the partition's SRAMs gets 43 such registers,
and its fence 7 rows in place of 4:

::

    global: 32 read and 43 input registers of u_tx_ram.u_ram fenced at its pins, 7 rows
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    repair: slow corner setup wns 0.016 ns, tns 0.000 ns, hold wns 0.264 ns, tns 0.000 ns
    final: 47646 cells without fill, 847287 um2 of cells, utilization 68.9%
    final: slow corner setup wns 0.354 ns, tns 0.000 ns, hold wns 0.323 ns, tns 0.000 ns

The same fence at the top (run pointsman_osc-groute-9: 75 input registers for each switch SRAM,
6 rows) raised the global-route overflow after its repair from 711 tracks (run
pointsman_osc-route-14) to 2,784 and took routed setup to
-2.198 ns: the scheduler's write data for all four SRAMs comes from the middle of the band, and
the fence pulled the last register stage of each SRAM away from the logic that feeds it.

The fenced partition also changed the top through its timing views. Over it (run
pointsman_osc-route-16, otherwise the flow of run pointsman_osc-route-14) the top's setup after
the tree and before repair fell from +0.096 ns to -0.442 ns, and its routed repair and ECO failed
on the recovery checks of the register bus's read data (-6.765 ns after three ECO rounds, 1,209
ends). The fence was therefore not kept, and the partition's routed layout hands detailed routing
up to 5 tracks of overflow after the global route's repair.

=====================================  ===================  ===================
Figure                                 osc_degree-route-13  osc_degree-route-14
=====================================  ===================  ===================
Registers in each SRAM's fence         32                   75
Global route, last pass (tracks)       0                    1
Global route, after its repair         5                    2
Overflowing edges with SRAM nets       3 of 5               0 of 2
Routed setup before repair, slow (ns)  -0.138               +0.016
Flow setup, slow (ns)                  +0.134               +0.354
Flow hold, fast (ns)                   +0.091               +0.100
Cell area (um2)                        848,749              847,287
Utilization (flow)                     69.0%                68.9%
=====================================  ===================  ===================

With the fence two edges still exceeded their adjusted capacity by one track each after the
global route's repair, on the partition's own logic east of ``u_tx_ram`` and on a scan input's
wire in the west strip. No run of the sign-off command was made on this layout.
