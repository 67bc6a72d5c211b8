# Global placement

source [file dirname [info script]]/load.tcl
read_db $build/2_6_buffers.odb
load_timing

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal $routing_layers

# Give Metal2 and Metal3 the room that the cells' pins take
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex [split $routing_layers -] end] 0.15

# Fence each SRAM's read registers in front of its pin edge, since a read leaves them only
# about 0.45 ns. The fence starts beyond the keep-out, and other cells stay out of it.
set block [ord::get_db_block]
set fence_depth [expr {$read_register_rows * 3.78}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "D"} {
        lappend registers [$sink getInst]
      }
    }
  }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $sram_halo]
  set depth [ord::microns_to_dbu $fence_depth]
  if {[$inst getOrient] eq "MX"} {
    set low [expr {[$box yMax] + $halo}]
    set high [expr {$low + $depth}]
  } else {
    set high [expr {[$box yMin] - $halo}]
    set low [expr {$high - $depth}]
  }
  set name [string map {. _} [$inst getName]]
  set region [odb::dbRegion_create $block ${name}_read]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region ${name}_read]
  foreach register $registers {
    $group addInst $register
  }
  puts "global: [llength $registers] read registers of [$inst getName] fenced at its pins"
}

# Keep the logic that meets a group of pins within reach of them. Its port budgets leave about
# 3 ns, and placed by its other connections it stood 2 mm from the pins. The group takes the
# named registers and every gate whose outputs feed the group alone, such as their read
# multiplexers, and its region is sized to them, because cells outside a group may not stand in
# its region.
proc feeds_group_alone {inst members} {
  set feeds 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        if {![dict exists $members [[$sink getInst] getName]]} {
          return 0
        }
        set feeds 1
      }
    }
  }
  return $feeds
}

if {[info exists pin_regions]} {
  set core [$block getCoreArea]
  set east 0
  foreach name $partition_row {
    set east [expr {max($east, [[[$block findInst $name] getBBox] xMax])}]
  }
  set west [expr {$east + [ord::microns_to_dbu $partition_halo]}]
  foreach {name patterns density} $pin_regions {
    set members [dict create]
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict set members [$inst getName] $inst
          break
        }
      }
    }
    set named [dict size $members]

    # Take in the logic that feeds only the group, until none is left. The growth stops at
    # registers: one that feeds the group starts a path a whole cycle long, and the logic behind
    # it belongs with its other connections. Through the host output's send registers the group
    # took in the port's read multiplexer, which pulled its 512 buffer registers up the east
    # column with all their wires (run pointsman_osc-route-12).
    set grown 1
    while {$grown} {
      set grown 0
      foreach inst [$block getInsts] {
        if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] ||
            [[$inst getMaster] isSequential] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
          continue
        }
        if {[feeds_group_alone $inst $members]} {
          dict set members [$inst getName] $inst
          set grown 1
        }
      }
    }

    # Size the region at the given density across the east column, from its top down
    set area 0.0
    dict for {member inst} $members {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set width [ord::dbu_to_microns [expr {[$core xMax] - $west}]]
    set depth [expr {ceil($area / $density / $width / 3.78) * 3.78}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west [expr {[$core yMax] - [ord::microns_to_dbu $depth]}] [$core xMax] [$core yMax]
    set group [odb::dbGroup_create $region $name]
    dict for {member inst} $members {
      $group addInst $inst
    }
    puts [format "global: %d cells of %s (%d named, %.0f um2) kept in %.1f x %.1f um at the top of the east column" \
      [dict size $members] $name $named $area $width $depth]
  }
}

# Stand each reset synchronizer beside its pin on the west edge, in a small region of its own,
# because the pin has one core period to reach the first stage and the synchronizers otherwise
# follow their loads to the middle of the die (-0.44 ns through 40 buffers in the first 64%
# build). Both stages go there, so that no buffer comes between them and the scan chain keeps
# them together.
if {[info exists pin_registers]} {
  set core [$block getCoreArea]
  lassign $pin_register_box box_width box_height
  foreach {port pattern} $pin_registers {
    set pin_y 0
    foreach bpin [[$block findBTerm $port] getBPins] {
      set pin_y [expr {([[$bpin getBBox] yMin] + [[$bpin getBBox] yMax]) / 2}]
    }
    set half [ord::microns_to_dbu [expr {$box_height / 2.0}]]
    set region [odb::dbRegion_create $block ${port}_sync]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] [expr {max([$core yMin], $pin_y - $half)}] \
      [expr {[$core xMin] + [ord::microns_to_dbu $box_width]}] [expr {min([$core yMax], $pin_y + $half)}]
    set group [odb::dbGroup_create $region ${port}_sync]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "global: %d cells of %s kept beside %s at the west edge" $members $pattern $port]
  }
}

global_placement -timing_driven -routability_driven -density $place_density

# Take out buffer chains deeper than the settings allow, but never a port buffer. Timing-driven
# placement strings them along wide nets that span the die (fifty buffers on the BIST pattern at
# the top), and the design repair below builds a tree there instead.
proc buffer_depth {net depth} {
  set deepest $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend ::chain_buffers [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set deepest [expr {max($deepest, [buffer_depth [$output getNet] [expr {$depth + 1}]])}]
        }
      }
    }
  }
  return $deepest
}
set removed {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain_buffers {}
    if {[buffer_depth [$iterm getNet] 0] > $buffer_chain_limit} {
      lappend removed {*}$chain_buffers
    }
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "global: [llength $removed] buffers taken out of chains deeper than $buffer_chain_limit"

# Build the trees of the reset nets by location. The design repair below chains a wide net's
# buffers one behind the other, each with up to seven loads, which puts tens of buffers between a
# reset driver and its far registers, and can send a pin's net out to the partitions and back
# before it meets its synchronizer beside the pin.
# Each net's buffers go, and its loads are cut in halves across their longer side into groups of
# up to eight, each with a buffer at its centre, and so on up to the driver.
# Loads within reach of the driver get a buffer of their own beside it, so the long wires to the
# others stay off their path.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend buffers {*}[tree_buffers [$output getNet]]
        }
      }
    }
  }
  return $buffers
}

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc split_sinks {points most} {
  if {[llength $points] <= $most} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {$most * int(ceil([llength $sorted] / 2.0 / $most))}]
  if {$half >= [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [split_sinks [lrange $sorted $half end] $most]]
}

proc add_tree_buffer {net points x y} {
  set block [ord::get_db_block]
  set name reset_tree_[incr ::tree_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::reset_tree_cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $branch
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $branch
  return $branch
}

proc build_tree {net x y} {
  set points [lmap iterm [tree_sinks $net] {list $iterm {*}[sink_point $iterm]}]
  set reach [ord::microns_to_dbu $::reset_tree_reach]
  set near {}
  set far {}
  foreach point $points {
    if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) <= $reach} {
      lappend near $point
    } else {
      lappend far $point
    }
  }
  set most $::reset_tree_fanout
  if {[llength $near] && [llength $far]} {
    build_tree [add_tree_buffer $net $near $x $y] $x $y
    set points $far
    incr most -1
  }

  # Group the loads by eights from the leaves up, each group's buffer a load of the next level
  while {[llength $points] > $most} {
    set level {}
    foreach part [split_sinks $points $::reset_tree_fanout] {
      if {[llength $part] < 2} {
        lappend level {*}$part
        continue
      }
      set part_x [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part]))}]
      set part_y [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / double([llength $part]))}]
      add_tree_buffer $net $part $part_x $part_y
      lappend level [list [[[ord::get_db_block] findInst reset_tree_$::tree_count] findITerm A] $part_x $part_y]
    }
    set points $level
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc drop_inverter_pairs {net} {
  foreach iterm [$net getITerms] {
    set first [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$first getMaster] getName]]} {
      continue
    }
    set middle [output_net $first]
    if {$middle eq "NULL" || [llength [$middle getITerms]] != 2 || [llength [$middle getBTerms]]} {
      continue
    }
    foreach sink [$middle getITerms] {
      if {[$sink isInputSignal]} {
        set second [$sink getInst]
      }
    }
    set last [output_net $second]
    if {$second eq $first || ![string match sg13g2_inv_* [[$second getMaster] getName]] ||
        $last eq "NULL" || [llength [$last getBTerms]]} {
      continue
    }
    set moved 0
    foreach sink [$last getITerms] {
      if {[$sink isInputSignal]} {
        $sink disconnect
        $sink connect $net
        incr moved
      }
    }
    puts "global: [$first getName] and [$second getName] taken out between [$net getName] and $moved loads"
    odb::dbInst_destroy $second
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $last
  }
}

if {[info exists reset_tree_fanout]} {
  set ::tree_count 0
  set roots {}
  foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] ne "SIGNAL" ||
        [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ||
        [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [tree_sinks $net]
    if {[llength $sinks] > $reset_tree_fanout &&
        [lsearch -exact [lmap iterm $sinks {[$iterm getMTerm] getName}] RESET_B] >= 0} {
      lappend roots $driver
    }
  }

  # The reset pins' nets start at their port buffers. Synthesis may pass a pin on through two
  # inverters, which the placer stood by the east loads of the test-mode bypass, so that rst_n
  # reached its synchronizer beside the pin only after a trip across the die: join their loads
  # to the pin's net instead.
  foreach {port pattern} $pin_registers {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend roots $output
        }
      }
    }
  }

  foreach driver $roots {
    set net [$driver getNet]
    set buffers [tree_buffers $net]
    set tree_start $::tree_count
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    drop_inverter_pairs [$driver getNet]
    set behind [tree_buffers [$driver getNet]]
    if {[llength $behind]} {
      remove_buffers {*}$behind
      lappend buffers {*}$behind
    }
    lassign [sink_point $driver] x y
    build_tree [$driver getNet] $x $y
    puts [format "global: %s: %d loads, %d buffers taken out, %d placed by location" [[$driver getNet] getName] \
      [llength [tree_sinks [$driver getNet]]] [llength $buffers] [expr {$::tree_count - $tree_start}]]
  }
  global_connect
}

# Repair slew, capacitance and fan-out, then the long wires
estimate_parasitics -placement
repair_design

puts [format "global: %d cells, utilization %.1f%%" [llength [[ord::get_db_block] getInsts]] [expr {100.0 * [rsz::utilization]}]]

save_stage 3_1_global
