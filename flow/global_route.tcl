# Global route

source [file dirname [info script]]/load.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
load_timing

set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal $routing_layers

# Put an antenna diode beside each partition input that a long net reaches. The partition's
# abstract gives no gate area, so antenna repair cannot judge these nets.
set diode_count 0
if {[llength $::env(PARTITIONS)] > 0} {
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(PARTITIONS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }

      # Measure the net's span from its pins
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set pin_box [$bterm getBBox]
        lappend xs [$pin_box xMin]
        lappend ys [$pin_box yMin]
      }
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$span < $antenna_partition_span} {
        continue
      }

      # Place the diode just outside the partition edge nearest the pin
      lassign [$iterm getAvgXY] found x y
      set step [ord::microns_to_dbu [expr {$partition_halo + 2.0}]]
      set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      switch $side {
        0 {set x [expr {[$box xMin] - $step - [$diode_master getWidth]}]}
        1 {set x [expr {[$box xMax] + $step}]}
        2 {set y [expr {[$box yMin] - $step - [$diode_master getHeight]}]}
        3 {set y [expr {[$box yMax] + $step}]}
      }
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diode_count"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diode_count
    }
  }
  global_connect
  detailed_placement
  puts "groute: $diode_count antenna diodes beside partition inputs on nets over $antenna_partition_span um"
}

# Give Metal2 the room that the cells' pins take over the rows alone. The keep-out areas and the
# row-free margins beside the macros hold no pins, and the wires along a macro's edge run there.
# A region's cut takes the tracks inside it over each gcell that it reaches along them, so each
# area is rounded to the gcell lines north and south and ends just short of its upper line: two
# areas that meet inside a gcell would cut it twice. The router's gcells are 15 pitches of the
# lowest routing layer on a side, from the die's origin.
set tech [[ord::get_db] getTech]
set lowest_layer [$tech findLayer [lindex [split $routing_layers -] 0]]
lassign [[$block findTrackGrid $lowest_layer] getGridPatternX 0] - - track_pitch
set tile [expr {15 * $track_pitch}]

# Cut each row where a placement blockage covers it
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    lappend blocked [$blockage getBBox]
  }
}
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage $blocked {
    if {[$blockage yMin] >= [$box yMax] || [$blockage yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {[$blockage xMax] <= $low || [$blockage xMin] >= $high} {
        lappend kept $piece
        continue
      }
      if {[$blockage xMin] > $low} {
        lappend kept [list $low [$blockage xMin]]
      }
      if {[$blockage xMax] < $high} {
        lappend kept [list [$blockage xMax] $high]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    dict lappend spans $piece [list [$box yMin] [$box yMax]]
  }
}

# Join the pieces of touching rows that span the same sites into areas
set areas {}
dict for {piece rows} $spans {
  lassign $piece low high
  set rows [lsort -integer -index 0 $rows]
  lassign [lindex $rows 0] bottom top
  foreach row [concat [lrange $rows 1 end] [list {}]] {
    if {$row ne {} && [lindex $row 0] <= $top} {
      set top [lindex $row 1]
      continue
    }
    lappend areas [list $low $bottom $high $top]
    lassign $row bottom top
  }
}

# Cut Metal2 over each area
set_global_routing_layer_adjustment Metal2 0.0
set cut 0
foreach area $areas {
  lassign $area x1 y1 x2 y2
  set y1 [expr {round(double($y1) / $tile) * $tile}]
  set y2 [expr {round(double($y2) / $tile) * $tile - 1}]
  if {$y2 > $y1} {
    set_global_routing_region_adjustment [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}] \
      -layer Metal2 -adjustment [dict get $route_adjustments Metal2]
    incr cut
  }
}
puts "groute: pin room on Metal2 over $cut areas of rows"

# Give Metal3 the room that the cells' pins take
set_global_routing_layer_adjustment Metal3 [dict get $route_adjustments Metal3]
if {[dict exists $route_adjustments Metal4]} {
  set_global_routing_layer_adjustment Metal4 [dict get $route_adjustments Metal4]
  set_global_routing_layer_adjustment Metal5-[lindex [split $routing_layers -] end] [dict get $route_adjustments above]
} else {
  set_global_routing_layer_adjustment Metal4-[lindex [split $routing_layers -] end] [dict get $route_adjustments above]
}

file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# Stop if the router's gcells are not those that the pin room was cut for
lassign [[$block getGCellGrid] getGridY] first_line second_line
if {$first_line % $tile != 0 || $second_line - $first_line != $tile} {
  error [format "groute: gcells of %.2f um from %.2f um, where the pin room was cut for %.2f um" \
    [ord::dbu_to_microns [expr {$second_line - $first_line}]] [ord::dbu_to_microns $first_line] [ord::dbu_to_microns $tile]]
}

# Time the global routes at both corners
estimate_parasitics -global_routing
report_corners groute

# Repair slews to the routed limit and hold, then route the changes. Setup is left to the tree's
# repair before and the routed repair after. With the fitted estimates the global routes read
# setup within 0.1 ns of extraction, and a setup repair here sized cells throughout the top for
# nothing: 3,051 buffers and 8,507 cells resized took its slack from -0.017 ns to -0.025 ns (run
# pointsman_osc-groute-8).
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
global_route -start_incremental
keep_port_nets
set_max_transition $routed_max_slew [current_design]
repair_design
repair_timing -hold -hold_margin $hold_margin
release_port_nets
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route every net again around the repaired cells. At the top the incremental routes of the
# repair's 5,248 buffers only went round the routes that stood, and took the overflow from 343
# to 905 tracks, where a full route of the same cells left 511 (run pointsman_osc-groute-10).
# Clear the first route's congestion markers and report first, because a route that stores no
# markers leaves the old ones in the report that it writes.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $build/reports/congestion.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# Count the tracks over capacity that detailed routing is handed, from the congestion of each
# marker. A route with no overflow stores no markers and writes no report.
set overflow 0
set edges 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" || [file exists $build/reports/congestion.rpt]} {
  set congestion [open $build/reports/congestion.rpt]
  foreach line [split [read $congestion] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
      incr edges
    }
  }
  close $congestion
  if {$edges == 0} {
    error "groute: the congestion report holds no markers that it can read"
  }
}
puts "groute: $overflow tracks over capacity on $edges gcell edges handed to detailed routing"
estimate_parasitics -global_routing
report_corners groute
report_slews groute

# Protect the long nets against antenna faults before the router sees them
repair_antennas $antenna_cell -ratio_margin $antenna_margin
puts "groute: [check_antennas -report_file $build/reports/antenna_groute.rpt] antenna faults left on the global routes"

set report $build/reports/groute_timing.rpt
report_clock_skew -digits 3 > $report
foreach each_corner $corners {
  report_checks -path_delay max -corner $each_corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner $each_corner -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "groute: %d cells, utilization %.1f%%" [llength [$block getInsts]] [expr {100.0 * [rsz::utilization]}]]

save_stage 5_1_groute
