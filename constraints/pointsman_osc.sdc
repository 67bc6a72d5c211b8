# Pointsman-OSC top constraints

# Sign-off names the mode (func, scan or mbist) in SIGNOFF_MODE. Without it the file gives the
# mode of the place-and-route flow, which leaves test_mode and scan_en free so that the flow
# repairs the shift and capture paths of test mode along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# core clock
if {$mode eq "scan"} {
  set clk_period 50.0
} else {
  set clk_period 6.25
}
create_clock -name clk -period $clk_period [get_ports clk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]

# AXI4-Lite clock
set divider_pin [get_pins u_clock_divider.u_buf/X]
set mux_pin [get_pins u_clock_mux.u_mux/X]
if {$mode ne "scan"} {
  # clk_axi is created on the buffer behind the divide-by-2 register, because a generated clock
  # on the register's own output stops the tree builder.
  create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 $divider_pin
}

# test-mode clock mux
if {$mode eq "flow"} {
  # With test_mode free the mux passes both clk_axi and clk. A combinational clock on its output
  # carries clk_axi, so that clk does not time the AXI registers at the core period.
  create_generated_clock -name clk_axi_mux -source [get_pins u_clock_mux.u_mux/A0] \
    -master_clock clk_axi -combinational $mux_pin
}

# forwarded AXI4-Lite clock
if {$mode eq "scan"} {
  create_generated_clock -name clk_axi_out -source [get_ports clk] -master_clock clk \
    -divide_by 1 [get_ports clk_axi_out]
} elseif {$mode eq "flow"} {
  create_generated_clock -name clk_axi_out -source $mux_pin -master_clock clk_axi_mux \
    -divide_by 1 [get_ports clk_axi_out]
} else {
  create_generated_clock -name clk_axi_out -source $divider_pin -master_clock clk_axi \
    -divide_by 1 [get_ports clk_axi_out]
}

# test clock in the flow
if {$mode eq "flow" && $tree_built} {
  # Once the tree is built, the test clock joins the divided one on the mux output. A second
  # clock on that pin before the tree stops the tree builder.
  create_generated_clock -name clk_test_mux -source [get_pins u_clock_mux.u_mux/A1] \
    -master_clock clk -combinational -add $mux_pin
  # The mux passes one clock at a time, and the forwarded clock follows the divided one.
  set_clock_groups -physically_exclusive -group {clk_axi_mux clk_axi_out} -group clk_test_mux
}

# propagate once the tree exists
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# clock uncertainty
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins by mode
if {$mode eq "func" || $mode eq "mbist"} {
  # test_mode low selects the divided AXI clock and the synchronized resets.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en low keeps the scan flip-flops on their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan"} {
  # test_mode high runs every register on clk and passes the resets straight from their pins.
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# port groups
set degree_inputs [get_ports {deg*_rx_data* deg*_rx_valid deg*_tx_ready}]
set degree_outputs [get_ports {deg*_tx_data* deg*_tx_valid}]
set host_inputs [get_ports {host_in_tdata* host_in_tkeep* host_in_tlast host_in_tdest* host_in_tvalid host_out_tready}]
set host_outputs [get_ports {host_in_tready host_out_tdata* host_out_tkeep* host_out_tlast host_out_tid* host_out_tvalid}]
set axi_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid irq}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]
set axi [at_mean_arrival clk_axi_out]

# TAP
set_input_delay {*}$tap -max 15.0 $tap_inputs
set_input_delay {*}$tap -min 0.0 $tap_inputs
set_output_delay {*}$tap -max 15.0 $tap_outputs
set_output_delay {*}$tap -min 0.0 $tap_outputs

if {$mode eq "scan"} {
  # every other pin at the tester's 10 ns
  set scan_core_inputs [concat $degree_inputs $host_inputs $scan_inputs [get_ports scan_en]]
  set scan_core_outputs [concat $degree_outputs $host_outputs $scan_outputs]
  set_input_delay {*}$core -max 10.0 $scan_core_inputs
  set_input_delay {*}$core -min 0.0 $scan_core_inputs
  set_output_delay {*}$core -max 10.0 $scan_core_outputs
  set_output_delay {*}$core -min 0.0 $scan_core_outputs
  set_input_delay {*}$axi -max 10.0 $axi_inputs
  set_input_delay {*}$axi -min 0.0 $axi_inputs
  set_output_delay {*}$axi -max 10.0 $axi_outputs
  set_output_delay {*}$axi -min 0.0 $axi_outputs
} else {
  # degree line words
  set_input_delay {*}$core -max 2.5 $degree_inputs
  set_input_delay {*}$core -min 0.0 $degree_inputs
  set_output_delay {*}$core -max 2.5 $degree_outputs
  set_output_delay {*}$core -min 0.0 $degree_outputs

  # host streams
  set_input_delay {*}$core -max 2.8 $host_inputs
  set_input_delay {*}$core -min 0.0 $host_inputs
  set_output_delay {*}$core -max 2.8 $host_outputs
  set_output_delay {*}$core -min 0.0 $host_outputs

  # AXI4-Lite against the forwarded clock
  set_input_delay {*}$axi -max 6.2 $axi_inputs
  set_input_delay {*}$axi -min 0.0 $axi_inputs
  set_output_delay {*}$axi -max 6.2 $axi_outputs
  set_output_delay {*}$axi -min 0.0 $axi_outputs

  # scan pins, idle here
  set_input_delay {*}$core -max 2.5 $scan_inputs
  set_input_delay {*}$core -min 0.0 $scan_inputs
  set_output_delay {*}$core -max 2.5 $scan_outputs
  set_output_delay {*}$core -min 0.0 $scan_outputs
}

if {$mode eq "flow"} {
  # scan enable, free in the flow
  set_input_delay {*}$core -max 2.5 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
  # scan_en changes only in test mode, where clk runs at the scan period of 50 ns, eight core
  # periods; the sign-off scan mode times these paths at that period and the other modes hold
  # scan_en low. Give them eight cycles here so that repair buffers the net without upsizing
  # it for a period it never sees. Both counts are in capture periods, so that the hold check
  # stays on the launch edge for the AXI registers too, whose clk_axi has twice the period.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold -end 7 -from [get_ports scan_en]
}

# asynchronous resets
set domain_resets [get_ports {rst_n rst_axi_n}]
set tap_reset [get_ports trst_n]
# trst_n resets the TAP asynchronously in every mode. Bound it to one core period and drop the
# hold check, which has no meaning for an asynchronous input.
set_max_delay 6.25 -ignore_clock_latency -from $tap_reset
set_false_path -hold -from $tap_reset
if {$mode eq "scan"} {
  # In test mode the reset synchronizers are bypassed and the tester drives rst_n and rst_axi_n
  # like any other pin at the scan period, so they get the tester's budget against clk.
  set_input_delay {*}$core -max 10.0 $domain_resets
  set_input_delay {*}$core -min 0.0 $domain_resets
} elseif {$mode eq "flow"} {
  # With test_mode free the pins reach every flip-flop's reset through the bypass, which only
  # happens in test mode at the scan period of 50 ns, eight core periods. The synchronizers'
  # first stages keep the functional modes' bound, which -ignore_clock_latency counts from the
  # pin, so the pins get no input delay here: one counted from the mean clock arrival would
  # leave the first stages 0.8 ns.
  set_max_delay 50.0 -ignore_clock_latency -from $domain_resets
  set_max_delay 6.25 -ignore_clock_latency -from $domain_resets -to [get_pins u_reset_ctrl.u_*_sync.meta*/D]
  set_false_path -hold -from $domain_resets
} else {
  # rst_n and rst_axi_n reach only their synchronizers on clk. Bound each pin to one core period
  # and drop the hold check.
  set_max_delay 6.25 -ignore_clock_latency -from $domain_resets
  set_false_path -hold -from $domain_resets
}

# TAP and core crossings
set bist_command_sync [get_pins {u_mbist_ctrl.u_start_sync.meta*/D u_mbist_ctrl.u_clear_sync.meta*/D}]
set bist_status_sync [get_pins u_jtag_tap.g_status_sync*.u_sync.meta*/D]
# The BIST start and clear levels leave tck registers for two-stage synchronizers on clk. tck is
# asynchronous to clk, so bound the path to one core period and drop its hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks tck] -to $bist_command_sync
set_false_path -hold -from [get_clocks tck] -to $bist_command_sync
# The BIST status levels leave clk registers for two-stage synchronizers on tck. Bound them the
# same way.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to $bist_status_sync
set_false_path -hold -from [get_clocks clk] -to $bist_status_sync

if {$mode eq "flow" && $tree_built} {
  # In test mode the AXI registers run on clk at the scan period of 50 ns, eight core periods.
  # Time their paths over eight cycles and keep the hold check on the launch edge.
  set_multicycle_path -setup 8 -from [get_clocks clk_test_mux]
  set_multicycle_path -hold 7 -from [get_clocks clk_test_mux]
  set_multicycle_path -setup 8 -to [get_clocks clk_test_mux]
  set_multicycle_path -hold 7 -to [get_clocks clk_test_mux]
}
