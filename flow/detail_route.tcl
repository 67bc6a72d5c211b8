# Detailed route

source [file dirname [info script]]/load.tcl
read_db $build/5_1_groute.odb

set_routing_layers -signal $routing_layers
check_placement -verbose

# Route on Metal1 to the top signal layer, with Metal1 for pin access only
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $routing_layers -] end] \
  -droute_end_iter $route_iterations -verbose 1

# Count what the router left
set violations [count_violations $build/reports/route_drc.rpt]
puts "route: $violations violations left by the router"
puts "route: [check_antennas -report_file $build/reports/antenna_route.rpt] antenna faults"

save_stage 5_2_route
