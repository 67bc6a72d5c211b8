# Wire lengths for the estimate fit

source [file dirname [info script]]/load.tcl
read_db $build/5_1_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $routing_layers
set folder $build/wire_fit
file mkdir $folder

# Write the Steiner length of each net as its capacitance, at 1 pF a micron
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file $folder/steiner.spef
puts "wire_fit: Steiner lengths in $folder/steiner.spef"

# Route again as the global route step does
set_global_routing_layer_adjustment Metal2 [dict get $route_adjustments Metal2]
set_global_routing_layer_adjustment Metal3 [dict get $route_adjustments Metal3]
if {[dict exists $route_adjustments Metal4]} {
  set_global_routing_layer_adjustment Metal4 [dict get $route_adjustments Metal4]
  set_global_routing_layer_adjustment Metal5-[lindex [split $routing_layers -] end] [dict get $route_adjustments above]
} else {
  set_global_routing_layer_adjustment Metal4-[lindex [split $routing_layers -] end] [dict get $route_adjustments above]
}
global_route -allow_congestion

# Write each net's length on one layer at a time
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set vias {Via1 Via2 Via3 Via4 TopVia1}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0.0 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  foreach via $vias {
    set_layer_rc -via $via -resistance 0.0
  }
  estimate_parasitics -global_routing -spef_file $folder/route_$layer.spef
}

# Write each net's cuts on one via layer at a time, at 1 kohm a cut
foreach via $vias {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0.0 -capacitance 1e-6
  }
  foreach other $vias {
    set_layer_rc -via $other -resistance [expr {$other eq $via ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $folder/route_$via.spef
}
puts "wire_fit: global route lengths and cuts by layer in $folder"
