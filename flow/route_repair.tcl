# Timing repair on the routed layout

source [file dirname [info script]]/load.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
load_timing

set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal $routing_layers

# Time the extracted wires at both corners
read_extracted_parasitics $build/5_2_route.spef
puts "repair: routed layout before repair"
report_corners repair
report_slews repair

# Repair slew, setup and hold, then route the changed nets. The slew limit stays tight because
# the XOR cells of the CRC trees have one drive strength, and their delay climbs fast with load.
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
set_max_transition $routed_max_slew [current_design]
global_route -start_incremental
keep_port_nets
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
release_port_nets
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build/reports/repair_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $routing_layers -] end] \
  -droute_end_iter $route_iterations -verbose 1

# Count what the router left
set violations [count_violations $build/reports/repair_drc.rpt]
puts "repair: $violations violations left by the router"
puts [format "repair: %d cells, utilization %.1f%%" [llength [$block getInsts]] [expr {100.0 * [rsz::utilization]}]]

save_stage 5_3_repair
