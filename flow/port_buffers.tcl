# Port buffers

source [file dirname [info script]]/load.tcl
read_db $build/2_5_grid.odb
load_timing

set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "buffers: [expr {[llength [$block getInsts]] - $cells_before}] ports buffered"

# Give every constant output of a partition a tie cell of its own at its pin. One tie cell shared
# by several pins drives all their wires, and the top sees that load on each pin of the view.
# The scan outputs are left to the chain step, which drives them from the chains.
set tied 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[info exists partition_row] || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" ||
      [string match scan_out* [$bterm getName]]} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq ""} {
    continue
  }
  set master [[$tie getInst] getMaster]
  set cell [odb::dbInst_create $block $master "port_tie_$tied"]
  set own [odb::dbNet_create $block "port_tie_net_$tied"]
  $bterm disconnect
  $bterm connect $own
  [$cell findITerm [[$tie getMTerm] getName]] connect $own
  set box [$bterm getBBox]
  $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setPlacementStatus PLACED
  incr tied
}
puts "buffers: $tied constant outputs tied at their pins"

# A partition's port buffers are left to placement, which puts them at their pins
if {![info exists partition_row]} {
  save_stage 2_6_buffers
  exit
}

# Find the buffer that each north pin now meets
set die_ury [ord::dbu_to_microns [[$block getDieArea] yMax]]
set north {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND} || [ord::dbu_to_microns [$box yMax]] < $die_ury - 0.01} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      lappend north [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $inst]
    }
  }
}

# Find the strip's whole rows above the partitions
set strip_bottom [[[find_instance [lindex $partition_row 0]] getBBox] yMax]
set core_width [[$block getCoreArea] dx]
set strip {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $strip_bottom && [[$row getBBox] dx] == $core_width} {
    lappend strip $y
    set row_orientation($y) [$row getOrient]
  }
}
set strip [lsort -integer -unique $strip]

# Put each buffer in the strip below its pin, at the free site nearest to it in any strip row
set site_width 0.48
set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_urx [ord::dbu_to_microns [[$block getCoreArea] xMax]]
foreach y $strip {
  set taken($y) {}
}

proc free_site {intervals wanted width} {
  set candidates [list $wanted $::core_llx [expr {$::core_urx - $width}]]
  foreach interval $intervals {
    lassign $interval low high
    lappend candidates $high [expr {$low - $width}]
  }
  set best {}
  foreach x $candidates {
    set x [expr {$::core_llx + round(($x - $::core_llx) / $::site_width) * $::site_width}]
    if {$x < $::core_llx - 1e-6 || $x + $width > $::core_urx + 1e-6} {
      continue
    }
    set clear 1
    foreach interval $intervals {
      lassign $interval low high
      if {$x < $high - 1e-6 && $x + $width > $low + 1e-6} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
      set best $x
    }
  }
  return $best
}

set farthest 0.0
foreach entry [lsort -real -index 0 $north] {
  lassign $entry pin_x inst
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set wanted [expr {$pin_x - $width / 2.0}]
  set best_row ""
  set best_x ""
  foreach y $strip {
    set x [free_site $taken($y) $wanted $width]
    if {$x ne "" && ($best_x eq "" || abs($x - $wanted) < abs($best_x - $wanted))} {
      set best_row $y
      set best_x $x
    }
  }
  if {$best_row eq ""} {
    error "no room in the strip for the buffer of a pin at $pin_x um"
  }
  $inst setOrient $row_orientation($best_row)
  $inst setLocation [ord::microns_to_dbu $best_x] $best_row
  $inst setPlacementStatus FIRM
  lappend taken($best_row) [list $best_x [expr {$best_x + $width}]]
  set farthest [expr {max($farthest, abs($best_x + $width / 2.0 - $pin_x))}]
}

# Close the rest of the strip above the partitions to cells. Blockages cover only the gaps between
# the buffers, because a fixed cell under a blockage is illegal and a soft one lets cells in.
set strip_east [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[[find_instance [lindex $partition_row end]] getBBox] xMax]] + $partition_halo}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gaps 0
foreach y $strip {
  set x [[$block getCoreArea] xMin]
  foreach interval [lsort -real -index 0 $taken($y)] {
    set low [ord::microns_to_dbu [lindex $interval 0]]
    if {$low > $x && $x < $strip_east} {
      odb::dbBlockage_create $block $x $y [expr {min($low, $strip_east)}] [expr {$y + $row_height}]
      incr gaps
    }
    set x [expr {max($x, [ord::microns_to_dbu [lindex $interval 1]])}]
  }
  if {$x < $strip_east} {
    odb::dbBlockage_create $block $x $y $strip_east [expr {$y + $row_height}]
    incr gaps
  }
}
puts "buffers: $gaps blockages close the strip around them"

puts [format "buffers: %d north pins buffered in %d strip rows, farthest %.2f um from its pin" [llength $north] [llength $strip] $farthest]

save_stage 2_6_buffers
