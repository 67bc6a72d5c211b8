pointsman_osc: host pins' group stopped at registers
====================================================

The top was rebuilt from commit 75dcb49 by ``make LEVEL=pointsman_osc final``, over the
partition of run osc_degree-route-10. The only change from run pointsman_osc-route-11 is in global
placement, where the group that keeps the host pins' logic at the top of the east column no
longer grows through registers.

The cause
---------

Global route of run pointsman_osc-route-11 handed detailed routing 17,373 tracks of overflow
(17,080 in its last pass). The congestion map (``pictures/pointsman_osc-route-11-congestion.png``,
from ``scripts/congestion_map.py``) puts 15,560 of them in the east column, nearly all on vertical
edges between 600 and 1,600 um, and the net most often named there is the host output port's
``buffer``. The band above the switch's SRAMs held 1,535 tracks, mostly horizontal, on the SRAMs'
read data, the scheduler's ``ram_din`` and ``stage_addr`` and the queue manager's counters.

::

    [INFO GRT-9038] Overflow of the first routes: 152875 tracks on 35187 gcell edges, 14298 edges short of tracks.
    [INFO GRT-9038] Overflow: 17080 tracks on 10158 gcell edges, 73 edges short of tracks.
    [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, ...
    congestion_map: 8398 edges over, Horizontal congestion 1383, Vertical congestion 15990
    congestion_map: 26432  u_switch.u_host_out.buffer

The host output port holds two halves of four 64-bit words (512 registers), written from the four
SRAMs' read data in the switch band and read through an 8:1 multiplexer into 32-bit send
registers, which feed the pin buffer under the host pins. The group of the host pins took in every
cell whose outputs fed it alone. That let in the send registers, then the multiplexer behind them,
so the group held 2,314 cells, and the multiplexer's 512 inputs stood under the pins. The placer
then strung the buffer registers up the column between their writers and the multiplexer: 237 of
them just below the group at 1,600 to 1,800 um and 184 at 600 to 800 um, and their read data and
outputs crossed the column with it.

The fix
-------

The group grows through gates only (``flow/global_place.tcl``). A register that feeds the group
starts a path of a whole cycle, so the logic behind it can stand with its other connections. The
group now holds the pin buffer and its own multiplexers (1,869 cells), the 512 buffer registers
stand in the switch band beside the SRAMs that write them, and only the 32-bit send path and its
controls cross the column.

::

    global: 1869 cells of host_pins (589 named, 48820 um2) kept in 390.0 x 279.7 um at the top of the east column
    [INFO GRT-9038] Overflow of the first routes: 91027 tracks on 26877 gcell edges, 13327 edges short of tracks.
    [INFO GRT-9010] 117 gcell edges exceed the adjusted capacity by 131 tracks; all have free tracks.
    [INFO GRT-9010] 245 gcell edges exceed the adjusted capacity by 264 tracks; all have free tracks.
    congestion_map: 243 edges over, Horizontal congestion 70, Vertical congestion 194
    [INFO RSZ-0034] Found 4940 slew violations.
    [INFO RSZ-0038] Inserted 3800 buffers in 3716 nets.
    final: 90575 cells without fill, 1707942 um2 of cells, utilization 91.0%
    final: slow corner setup wns 0.097 ns, tns 0.000 ns, hold wns 0.319 ns, tns 0.000 ns
    final: fast corner setup wns 2.068 ns, tns 0.000 ns, hold wns 0.077 ns, tns 0.000 ns
    PASS pointsman_osc slow utilization: 72.68% (63% to 74%)

The 264 tracks left after the global route's repair lie in the east column (186, at its foot
beside ``u_degree4`` and between 1,000 and 1,300 um) and in the band above ``u_buf_ram2``
(63, on its read data). The map of this run (``pictures/pointsman_osc-route-12-congestion.png``)
is scaled to its own peak of 6 tracks in a 10 um pixel, against 28 in run
pointsman_osc-route-11. The router needed no tracks off the grid on upper layers.

=========================================  ======================  ======================
Figure                                     pointsman_osc-route-11  pointsman_osc-route-12
=========================================  ======================  ======================
Cells in the host pins' group              2,314                   1,869
Global route, first routes (tracks)        152,875                 91,027
Global route, last pass (tracks)           17,080                  131
Global route, handed on (tracks)           17,373                  264
Routed setup before repair, slow (ns)      -1.188                  -0.753
Slew violations of the routed repair       5,882                   4,940
Buffers of the routed repair               4,772                   3,800
Flow setup, slow (ns)                      +0.055                  +0.097
Flow hold, fast (ns)                       +0.092                  +0.077
Cells without fill                         92,701                  90,575
Routed utilization (layout report)         73.71%                  72.68%
=========================================  ======================  ======================

The sign-off command's timing group was not run on this layout, which is an intermediate step; the
layout report passed (20 of 20).
