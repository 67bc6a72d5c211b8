Destuffer timing at the slow corner
===================================

The receive destuffer (``hdlc_destuffer``) closes the ones-run carry of a 16-bit word in one
cycle and packs the kept bits in the same cycle, so its path from the carry register through the
run tests, the kept-bit count and the packing network to the output registers is the deepest one
in the receive engine. It was checked on its own before the rest of ``hdlc_rx`` was built on it.

What was run
------------

The module was synthesized alone against the IHP SG13G2 standard cells at the slow corner
(``sg13g2_stdcell_slow_1p08V_125C.lib``, 1.08 V, 125 C) with the kit's technology LEF, a 6.25 ns
clock and registered inputs and outputs at zero external delay. The netlist was then timed in
OpenSTA 3.1.0 with the same library:

.. code-block:: tcl

   create_clock -name clk -period 6.25 [get_ports clk]
   set_clock_uncertainty 0.19 [get_clocks clk]
   set_timing_derate -late 1.05
   report_checks -path_delay max

Results
-------

The worst register-to-register path starts at the carried run and ends at a packed output bit::

   Startpoint: carry[0]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: out_data[6]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
      0.290    0.290 v carry[0]$_DFFE_PN0P_/Q (sg13g2_dfrbpq_2)
      ...
      0.102    4.666 ^ _0966_/Y (sg13g2_nor2_1)
             5.844   data required time
            -4.666   data arrival time
             1.178   slack (MET)

The path has 30 cells, most of them two-input NAND, NOR and AOI gates.

============================  ==================
figure                        value
============================  ==================
cells                         613
of which flip-flops           36
worst setup slack             1.178 ns
arrival at the endpoint       4.666 ns
clock period                  6.25 ns
============================  ==================

Not checked
-----------

The figures carry no wire parasitics, because the module was not placed. The synthesis estimate
of wires, clock tree and port buffers left about 0.1 ns of the 1.2 ns, and that estimate was made
on a netlist built for area. The carry loop itself (carry register, run tests, carry register) is
far shorter than the packing path, so the packing network can move into a second pipeline stage
without changing the one-word-per-cycle rate if placement takes the remaining margin.
