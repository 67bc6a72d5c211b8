osc_degree: first route
=======================

The partition went through the new stages for the first time: scan stitching, clock tree, global
route and detailed route. Global route closed with no edge short of tracks, and timing at the
global routes was met at both corners. The router then stopped with 96 shorts, all on Metal1::

    [WARNING DRT-9910] 96 violations are left after 0 rounds; this layout does not close.
    Violations left: 96 Short on Metal1.
      5 at ( 421.44 3.78 ) - ( 421.44 19.12 ): pins or wires hemmed in by obstructions or supply wires
      Cells under those on the low layers: 3 RM_IHPSG13_1P_256x32_c2_bm_bist.

Cause
-----

Every short sat on x = 421.44 um, the east edge of the SRAM column, one for each cell row beside
the three macros. The rows were cut with no horizontal halo (``row_cut_x`` 0.0), so each row's
Metal1 rail ran up to the SRAM's edge and touched its Metal1 obstruction::

    violation type: Short
        srcs: net:VSS inst:u_rx_ram0.u_ram
        bbox = (421.4390, 3.7800) - (421.4410, 4.0000) on Layer Metal1

These are supply wires from the grid stage, so neither the router nor a signal change could clear
them.

Fix
---

``row_cut_x`` is now 0.96 um (two sites), so the rows and their rails stop short of the SRAMs.
The 10 um placement halo around each SRAM already kept cells out of that strip, so no placement
room was lost.

=============================  ========  ========
Figure                         Before    After
=============================  ========  ========
Router violations              96        0
Setup WNS at global route      0.258     0.349
Hold WNS at global route       0.100     0.100
Global-route overflow          0         0
=============================  ========  ========

Setup is the slow corner and hold the fast corner, in ns, after the repair at global route.
Overflow counts edges short of tracks, and both runs left only a few edges over the adjusted
capacity with free tracks.
