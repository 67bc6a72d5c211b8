# Degree partition constraints

# Sign-off names the mode (func, scan or mbist) in SIGNOFF_MODE. Without it the file gives the
# mode of the place-and-route flow, which leaves test_mode and scan_en free.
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
  # test_mode low selects the synchronized reset.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en low keeps the scan flip-flops on their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan"} {
  # test_mode high passes rst_n straight to the flip-flops' reset pins.
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# port groups
set line_inputs [get_ports {rx_data* rx_valid tx_ready}]
set line_outputs [get_ports {tx_data* tx_valid}]
set top_inputs [get_ports {rst_n rxq_ready txq_valid txq_data* txq_channel* txq_first txq_final txq_bytes* txq_last cfg_req cfg_write cfg_addr* cfg_wdata* bist_hold bist_en bist_men bist_wen bist_ren bist_addr* bist_pattern bist_clear}]
set top_outputs [get_ports {rxq_valid rxq_data* rxq_channel* rxq_first rxq_final rxq_error rxq_bytes* rxq_last txq_release txq_release_channel* txq_open* cfg_ack cfg_rdata* cfg_err bist_fail* irq}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "scan"} {
  # every port at 20 ns of the 50 ns scan clock
  set scan_mode_inputs [concat $line_inputs $top_inputs $scan_inputs [get_ports scan_en]]
  set scan_mode_outputs [concat $line_outputs $top_outputs $scan_outputs]
  set_input_delay {*}$core -max 20.0 $scan_mode_inputs
  set_input_delay {*}$core -min 0.0 $scan_mode_inputs
  set_output_delay {*}$core -max 20.0 $scan_mode_outputs
  set_output_delay {*}$core -min 0.0 $scan_mode_outputs
} else {
  # line words through the top's port buffers
  set_input_delay {*}$core -max 3.5 $line_inputs
  set_input_delay {*}$core -min 0.0 $line_inputs
  set_output_delay {*}$core -max 3.5 $line_outputs
  set_output_delay {*}$core -min 0.0 $line_outputs

  # Every other port faces a top register. rst_n leaves one too and is synchronized again here,
  # so it is timed like the rest.
  set_input_delay {*}$core -max 3.5 $top_inputs
  set_input_delay {*}$core -min 0.0 $top_inputs
  set_output_delay {*}$core -max 3.5 $top_outputs
  set_output_delay {*}$core -min 0.0 $top_outputs

  # Scan data leaves through a lockup latch that opens on the falling edge, so the path from
  # one partition to the next has half a period.
  set_input_delay {*}$core -max 4.8 $scan_inputs
  set_input_delay {*}$core -min 0.0 $scan_inputs
  set_output_delay {*}$core -max 1.5 $scan_outputs
  set_output_delay {*}$core -min 0.0 $scan_outputs
}

if {$mode eq "flow"} {
  # scan enable, free in the flow
  set_input_delay {*}$core -max 3.5 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}
