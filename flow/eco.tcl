# Timing ECO on the routed layout

source [file dirname [info script]]/load.tcl
read_db $build/5_3_repair.odb
set ::clock_tree_built 1
load_timing

set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal $routing_layers

# Time the repaired wires as the sign-off command does
read_extracted_parasitics $build/5_3_repair.spef
puts "eco: repaired layout"
report_corners eco

# Mend the paths that the first repair left, with a small margin, and route only the nets that
# change. The first repair's wide margin buffers whole cones; each round here works on the
# endpoints that still miss once the layout is extracted again, up to eco_rounds rounds.
proc count_misses {} {
  set misses 0
  foreach each_corner $::corners {
    foreach delay {max min} {
      lassign [corner_slack $each_corner $delay] worst
      if {$worst < 0.0} {
        incr misses
      }
    }
  }
  return $misses
}

set eco_rounds 3
set round 0
while {[count_misses] && $round < $eco_rounds} {
  incr round
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
  set_max_transition $routed_max_slew [current_design]
  global_route -start_incremental
  keep_port_nets
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $routed_hold_margin
  release_port_nets
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $routing_layers -] end] \
    -droute_end_iter $route_iterations -verbose 1
  puts "eco: round $round, [count_violations $build/reports/eco_drc.rpt] violations left by the router"
  read_extracted_parasitics $build/5_4_eco.spef
  report_corners eco
}
if {$round == 0} {
  puts "eco: nothing to mend"
}
puts [format "eco: %d cells, utilization %.1f%%" [llength [$block getInsts]] [expr {100.0 * [rsz::utilization]}]]

save_stage 5_4_eco
