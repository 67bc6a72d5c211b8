# Pin placement

source [file dirname [info script]]/load.tcl
read_db $build/2_2_macros.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set core  [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Collect the ports of one group entry: a name, a bus, or a prefix that ends in _
proc group_ports {entry} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$name eq $entry || [string match "$entry\\\[*" $name] ||
        ([string index $entry end] eq "_" && [string match "$entry*" $name])} {
      lappend ports $name
    }
  }
  return [lsort -dictionary $ports]
}

proc edge_ports {edge} {
  set ports {}
  foreach entry [dict get $::pin_groups $edge] {
    lappend ports {*}[group_ports $entry]
  }
  return $ports
}

# Spread ports evenly over a span of an edge, in reading order
proc spread {edge ports from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      set position [expr {$to - ($index + 0.5) * $step}]
    }
    put_pin $edge $port $position
    incr index
  }
  puts [format "pins: %-5s %3d ports from %.2f to %.2f um, %.2f um apart" $edge $count $from $to $step]
}

proc put_pin {edge port position} {
  switch $edge {
    north {set location [list $position $::die_ury]}
    south {set location [list $position 0]}
    west  {set location [list 0 $position]}
    east  {set location [list $::die_urx $position]}
  }
  set layer [dict get $::pin_layers [expr {$edge in {north south} ? "vertical" : "horizontal"}]]
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

proc box_microns {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

if {[info exists sram_column]} {
  # Keep the partition's south, west and east pins clear of the SRAM column. The scan pins sit
  # low on the side edges, so that the top's wire from its west pins to degree 1 stays short.
  set column_east 0.0
  set column_north 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_microns $inst] llx lly urx ury
      set column_east  [expr {max($column_east, $urx + $sram_halo)}]
      set column_north [expr {max($column_north, $ury + $sram_halo)}]
    }
  }
  spread north [edge_ports north] $core_llx $core_urx
  spread south [edge_ports south] $column_east $core_urx
  spread west  [edge_ports west]  $column_north [expr {$column_north + $side_pin_span}]
  spread east  [edge_ports east]  $column_north [expr {$column_north + $side_pin_span}]
}

if {[info exists partition_row]} {
  # Put each degree pin directly above the partition pin that it drives or reads
  set above {}
  set spread {}
  foreach port [edge_ports north] {
    set placed 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[lsearch -exact $::env(PARTITIONS) [[[$iterm getInst] getMaster] getName]] >= 0} {
        set box [$iterm getBBox]
        put_pin north $port [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set placed 1
      }
    }
    if {$placed} {
      lappend above $port
    } else {
      lappend spread $port
    }
  }
  puts "pins: north [llength $above] ports above their partition pins"

  # Spread the host and register bus pins over the east column
  set partitions_east 0.0
  set partitions_south $core_ury
  foreach name $partition_row {
    foreach inst [$block getInsts] {
      if {[$inst getName] eq $name} {
        lassign [box_microns $inst] llx lly urx ury
        set partitions_east  [expr {max($partitions_east, $urx)}]
        set partitions_south [expr {min($partitions_south, $lly)}]
      }
    }
  }
  spread north $spread [expr {$partitions_east + $partition_halo}] $core_urx

  # Clocks, resets, scan and the TAP go low on the west edge, beside the switch band
  spread west [edge_ports west] $core_lly $partitions_south
}

save_stage 2_3_pins
