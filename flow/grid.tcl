# Power grid

source [file dirname [info script]]/load.tcl
read_db $build/2_4_scan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Join cell, SRAM and partition supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Turn TopMetal1 east-west and TopMetal2 north-south while the grid is drawn, because the grid
# draws straps only along a layer's preferred direction; both are turned back before routing.
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
$top_metal1 setDirection HORIZONTAL
$top_metal2 setDirection VERTICAL

set partitions_here [expr {[llength $::env(PARTITIONS)] > 0}]
set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set metal5_offset [dict get $grid metal5_offset]

if {$partitions_here} {
  # Line the Metal5 and TopMetal1 straps up with the partitions' own, which start with VSS; offsets
  # count from the core's corner to a strap's centre
  set first [find_instance [lindex $partition_row 0]]
  set second [find_instance [lindex $partition_row 1]]
  set lowest 1e9
  foreach mpin [[[$first getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        set lowest [expr {min($lowest, [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]])}]
      }
    }
  }
  set partition_y [ord::dbu_to_microns [lindex [$first getLocation] 1]]
  set pitch [dict get $grid metal5_pitch]
  set metal5_offset [expr {fmod($partition_y + $lowest - $core_lly, $pitch)}]

  # Repeat the TopMetal2 pairs with the partitions, a pair centred in every channel
  set partition_pitch [expr {[ord::dbu_to_microns [lindex [$second getLocation] 0]] - \
    [ord::dbu_to_microns [lindex [$first getLocation] 0]]}]
  set top2_pitch [expr {$partition_pitch / round($partition_pitch / [dict get $grid top2_pitch])}]
  set top2_pitch [expr {round($top2_pitch / 0.01) * 0.01}]
  set channel_centre [expr {[ord::dbu_to_microns [[$first getBBox] xMax]] + $channel_width / 2.0}]
  set half_pair [expr {([dict get $grid top2_width] + [dict get $grid top2_spacing]) / 2.0}]
  set top2_offset [expr {fmod($channel_centre - $half_pair - $core_llx + $top2_pitch, $top2_pitch)}]
  puts [format "grid: Metal5 and TopMetal1 offset %.2f um, TopMetal2 pairs every %.2f um from %.2f um" \
    $metal5_offset $top2_pitch $top2_offset]
}

# Draw the cell rails, the Metal4 feeds, and Metal5 and TopMetal1 straps that lie on each other
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width [dict get $grid rail_width] -followpins
add_pdn_stripe -grid core -layer Metal4 -width [dict get $grid metal4_width] \
  -pitch [dict get $grid metal4_pitch] -offset [dict get $grid metal4_offset]
add_pdn_stripe -grid core -layer Metal5 -width [dict get $grid metal5_width] \
  -pitch [dict get $grid metal5_pitch] -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $grid top1_width] \
  -pitch [dict get $grid metal5_pitch] -offset $metal5_offset -extend_to_boundary
if {$partitions_here} {
  add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $grid top2_width] \
    -spacing [dict get $grid top2_spacing] -pitch $top2_pitch -offset $top2_offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
if {$partitions_here} {
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Cross the SRAMs' Metal4 supply pins with the Metal5 straps
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -halo 0
add_pdn_connect -grid srams -layers {Metal4 Metal5}

# Land TopMetal2 on the partitions' TopMetal1 supply pins
if {$partitions_here} {
  define_pdn_grid -name partitions -macro -cells $::env(PARTITIONS)
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

pdngen

$top_metal1 setDirection VERTICAL
$top_metal2 setDirection HORIZONTAL

# Keep the supply pins on their own layer; the grid also makes pins of lower straps that reach the edge
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# Join the top's TopMetal1 straps to the partitions' pins across the gap that the grid leaves
if {$partitions_here} {
  set joined 0
  set gap [ord::microns_to_dbu 5.0]
  foreach net {VDD VSS} {
    foreach name $partition_row {
      set inst [find_instance $name]
      set box [$inst getBBox]
      set west [$box xMin]
      set east [$box xMax]
      set rails {}
      foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
            lappend rails [list [expr {[$shape yMin] + [$box yMin]}] [expr {[$shape yMax] + [$box yMin]}]]
          }
        }
      }
      set rails [lsort -unique $rails]
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1" ||
              [lsearch -exact $rails [list [$wire yMin] [$wire yMax]]] < 0} {
            continue
          }
          if {[$wire xMax] < $west && [$wire xMax] > $west - $gap} {
            odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMax] [$wire yMin] $west [$wire yMax] STRIPE
            incr joined
          } elseif {[$wire xMin] > $east && [$wire xMin] < $east + $gap} {
            odb::dbSBox_create $swire [$wire getTechLayer] $east [$wire yMin] [$wire xMin] [$wire yMax] STRIPE
            incr joined
          }
        }
      }
    }
  }
  puts "grid: $joined TopMetal1 straps joined to partition pins"

  # Print the supply taps: five TopMetal2 straps of each rail on the east-west centre line
  set die [$block getDieArea]
  set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set taps [open $build/supply_taps.txt w]
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire getDY] > [$wire getDX]} {
          lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
      }
    }
    set straps [lsort -real -unique $straps]
    set count [llength $straps]
    for {set k 0} {$k < $taps_per_rail} {incr k} {
      set x [lindex $straps [expr {int(($k + 0.5) * $count / $taps_per_rail)}]]
      puts $taps [format "%s TopMetal2 %.3f %.3f" $net $x $centre_y]
    }
  }
  close $taps
  puts "grid: [expr {2 * $taps_per_rail}] supply taps written to supply_taps.txt"

  # Print the TopVia2 landings on the first partition in its own coordinates, where the
  # partition's IR run is fed. Every partition sees the same ones, because the TopMetal2 pairs
  # repeat with the partitions.
  set inst [find_instance [lindex $partition_row 0]]
  set box [$inst getBBox]
  set landings [open $build/partition_taps.txt w]
  set landing_count 0
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" && [$wire getDY] > [$wire getDX] &&
            [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
          lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2 - [$box xMin]}]
        }
      }
    }
    set rails {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
          lappend rails [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
    foreach y [lsort -integer -unique $rails] {
      foreach x [lsort -integer -unique $straps] {
        puts $landings [format "%s TopMetal1 %.3f %.3f" $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr landing_count
      }
    }
  }
  close $landings
  puts "grid: $landing_count TopVia2 landings of [lindex $partition_row 0] written to partition_taps.txt"
}

check_power_grid -net VDD
check_power_grid -net VSS

# Count the straps of each layer
foreach net {VDD VSS} {
  set counts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr counts [[$wire getTechLayer] getName]
      }
    }
  }
  puts "grid: $net $counts"
}

save_stage 2_5_grid
