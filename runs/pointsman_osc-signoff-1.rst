pointsman_osc: trial sign-off of the first routed top
======================================================

The layout of run pointsman_osc-route-1 (commit d1239d9, partition views of commit 1956990) was
put through the sign-off command's layout, timing and power groups, without the function groups,
because the RTL was being changed at the time:
``signoff run signoff/pointsman_osc.toml --only size,placement,structure,grid,macros,antenna,
crossings,parasitics,corners,electrical,slack,exceptions,clocks,constrained,sdc,routing,power,lvs,ir,drc``.
The run was stopped after 48 minutes inside drc, so drc has no result.

Results
-------

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
    FAIL  antenna      0 of 1 items passed
            fail nets: 5 nets break an antenna rule: net190 on Metal4 at u_degree1/scan_in[0] (ratio 660.02, at most 200.00), ...
    FAIL  electrical   16 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 13 pins over; worst hold33944/X 437.6 fF (at most 300), hold33947/X 406.9 fF (at most 300)
    FAIL  slack        68 of 72 items passed
            fail setup/func/slow_1p08V_125C: -0.005287 ns (at least 0), u_switch.g_degree[2].u_ingress.u_fifo.out_data[8]$_DFFE_PP_/Q to ...out_data[11]$_DFFE_PP_/D
            fail output_setup/func/slow_1p08V_125C: -0.15156 ns (at least 0), u_degree1/tx_data[2] to deg1_tx_data[2]; 2 of 164 endpoints miss
    FAIL  clocks       29 of 30 items passed
            fail port_skew/scan/slow_1p08V_125C/clk: 2.0368 ns (at most 1.5), u_clock_divider.divided$_DFF_P_/CLK at 1.099, mean 3.135
    PASS  ir           2 of 2 items passed
    ERROR lvs          11 of 12 items passed
            error inside/osc_degree: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

size, placement, grid, macros, crossings, parasitics, corners, power (146 mW), exceptions,
constrained, sdc and routing passed. IR drop was 0.50% on VDD and 0.46% on VSS with the five taps
per rail as the only sources.

Causes and fixes (commit 5e9e660)
---------------------------------

* The capacitance, slew and output-setup misses come from hold repair: it put a delay cell and a
  ``sg13g2_buf_1`` between the port buffer and ``deg1_tx_data[2]``, where the buffer drove the
  pin's load. Repair now leaves the nets between pins and port buffers alone.
* The antenna misses are on the scan_in nets that run up the west edge into ``u_degree1``. The
  partition's abstract gives no gate area, so the router's antenna repair could not see them.
  Global route now puts a diode beside every partition input whose net spans over 200 um.
* The divider's flip-flop is clocked 2 ns early by design and was on a scan chain, which made it
  a port register in scan mode. It now stays off the chains with the TAP's.
* The four address bits are listed under ``[[allow]]`` with their reason.
* lvs needs the partition's own whole sign-off under ``build/signoff/osc_degree`` on the same GDS,
  so the top's whole run must follow the partition's.

The 5 ps setup miss inside the switch's ingress FIFO was left to the next layout.
