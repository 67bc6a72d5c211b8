# Clock tree and timing repair

source [file dirname [info script]]/load.tcl
read_db $build/3_3_detail.odb
load_timing

set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal $routing_layers

# Build the tree with leaf clusters of eight, the cells' fanout limit. The trunk gets its rule
# only after repair, so that no repair meets a clock net that carries one.
clock_tree_synthesis -sink_clustering_size $clock_leaf_size -max_skew $clock_max_skew -apply_ndr none

# Time the tree as built, with the port budgets counted from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Drive a branch net from a tree node, through an inverter where the node is inverted. The cell is
# made anew each time, because a buffer and an inverter have different pin names.
proc hang_branch {branch_net net inverted} {
  set block [ord::get_db_block]
  set name "sram_clock_cell_[lindex [split [$branch_net getName] _] end]"
  set location {}
  set old [$block findInst $name]
  if {$old ne "NULL"} {
    set location [$old getLocation]
    odb::dbInst_destroy $old
  }
  set cell [expr {$inverted ? $::sram_clock_inverter : $::sram_clock_buffer}]
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $branch_net
    }
  }
  if {$location ne ""} {
    $branch setLocation {*}$location
    $branch setPlacementStatus PLACED
  }
  return $branch
}

# Feed each SRAM's clock pins ahead of its read registers. The read data leaves the macro late in
# the cycle, so the SRAM gets its own cell from the tree node at which its clock comes nearest the
# registers' mean arrival less the lead.
set srams_here {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams_here $inst
  }
}
set sram_id 0
foreach inst $srams_here {
  set name [$inst getName]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK} && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }

  # Aim at the read registers' mean arrival less the lead
  set register_arrival [read_register_arrival $inst]
  set wanted [expr {$register_arrival - $sram_clock_lead}]
  set before [lindex [clock_arrival [pin_name [lindex $clock_pins 0]]] 0]

  # Collect the tree nodes above the SRAM's leaf, each with its polarity
  set leaf_net [[lindex $clock_pins 0] getNet]
  set candidates {}
  set net $leaf_net
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    set inverted 0
    if {$driver ne "NULL"} {
      set inverted [lindex [clock_arrival [pin_name $driver]] 1]
    }
    if {$net ne $leaf_net} {
      lappend candidates [list $net $inverted]
    }
    if {$driver eq "NULL"} {
      break
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }

  # Hang the SRAM on its own cell, placed at its clock pins
  set branch_net [odb::dbNet_create $block "sram_clock_$sram_id"]
  $branch_net setSigType CLOCK
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $branch_net
  }
  set branch [hang_branch $branch_net {*}[lindex $candidates 0]]
  set box [[lindex $clock_pins 0] getBBox]
  set branch_y [expr {[$box yMin] - [ord::microns_to_dbu 12.0]}]
  if {[$inst getOrient] eq "MX"} {
    set branch_y [expr {[$box yMax] + [ord::microns_to_dbu 12.0]}]
  }
  $branch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $branch_y
  $branch setPlacementStatus PLACED

  # Remove the leaf cell if the SRAM was all that it drove
  if {[load_count $leaf_net] == 0} {
    set leaf_driver [driver_of $leaf_net]
    odb::dbInst_destroy [$leaf_driver getInst]
    odb::dbNet_destroy $leaf_net
  }

  # Try the cell at each node and keep the one that comes nearest, among the nodes whose driver
  # stays within the cells' fanout limit with the SRAM's cell on it
  set best_error 1e9
  unset -nocomplain best_candidate
  foreach candidate $candidates {
    hang_branch $branch_net {*}$candidate
    if {[load_count [lindex $candidate 0]] > $clock_leaf_size} {
      continue
    }
    estimate_parasitics -placement
    set error [expr {abs([lindex [clock_arrival [pin_name [lindex $clock_pins 0]]] 0] - $wanted)}]
    if {$error < $best_error} {
      set best_error $error
      set best_candidate $candidate
    }
  }
  if {![info exists best_candidate]} {
    error "no tree node above $name can drive one more pin"
  }
  set branch [hang_branch $branch_net {*}$best_candidate]
  set net [lindex $best_candidate 0]
  set cell [[$branch getMaster] getName]
  estimate_parasitics -placement
  set after [lindex [clock_arrival [pin_name [lindex $clock_pins 0]]] 0]
  puts [format "cts: %-12s clock %.3f ns, was %.3f, read registers %.3f ns, lead %.3f ns, through %s from %s" \
    $name $after $before $register_arrival [expr {$register_arrival - $after}] $cell [$net getName]]
  incr sram_id
}

# Give the registers on trunk nets a buffer of their own. The tree clocks the divider's flip-flop
# early from a trunk net, whose slew at the far end breaks the clock slew limit at the register.
if {[info exists trunk_sink_buffer]} {
  set trunk_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set tree_loads 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        incr tree_loads
      } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend sinks [pin_name $iterm]
        set location [$inst getLocation]
      }
    }
    if {$tree_loads > 0 && [llength $sinks] > 0} {
      lappend trunk_sinks [$net getName] $sinks $location
    }
  }
  foreach {net_name sinks location} $trunk_sinks {
    set cell [insert_buffer -buffer_cell $trunk_sink_buffer -load_pins [get_pins $sinks] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name trunk_sink -net_name trunk_sink]
    puts "cts: [llength $sinks] registers on trunk net $net_name moved to their own $trunk_sink_buffer"
  }
  foreach net [$block getNets] {
    if {[string match trunk_sink* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
}

# Report the tree as built
file mkdir $build/reports
set report $build/reports/cts_timing.rpt
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
set pre_setup [sta::worst_slack -max]
set pre_hold [sta::worst_slack -min]
puts [format "cts: before repair, setup wns %.3f ns, hold wns %.3f ns" $pre_setup $pre_hold]

# Repair setup, then hold at both corners. The SRAMs' clock pins get more hold uncertainty than
# the registers, because their hold times are long and their lead shrinks at the fast corner.
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]

# Open the strip above the partitions once placement is done, so that the hold and repair cells
# of the degree pins' nets stand beside their port buffers and not a millimetre away
if {[info exists partition_row]} {
  set strip_bottom [[[find_instance [lindex $partition_row 0]] getBBox] yMax]
  set opened 0
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMin] >= $strip_bottom} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  puts "cts: $opened strip blockages removed ahead of repair"
}
keep_port_nets
repair_timing -setup -setup_margin $setup_margin

# Give a weak tree buffer on a long net the trunk's strength again. The setup repair also resizes
# the tree, and a weak buffer on a long trunk net clocks every register behind it late once the
# wires are routed, which moves the port budgets' mean arrival by as much.
if {[info exists clock_long_net]} {
  set strong 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master -> kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getNet] getTermBBox]
      }
    }
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $clock_long_net} {
      replace_cell [$inst getName] sg13g2_${kind}_16
      incr strong
    }
  }
  puts "cts: $strong tree buffers on nets over $clock_long_net um made sg13g2_buf_16 or sg13g2_inv_16"
}

repair_timing -hold -hold_margin $hold_margin
release_port_nets
detailed_placement
check_placement -verbose

# Put the trunk above the leaf cells on a rule of double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]] &&
        ![string match sram_clock_cell_* [[$iterm getInst] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "cts: $trunk trunk nets on double width and spacing"

# Report timing at both corners
estimate_parasitics -placement
report_clock_latency -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
foreach each_corner $corners {
  report_checks -path_delay max -corner $each_corner -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -corner $each_corner -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
}
report_corners cts
report_slews cts
puts [format "cts: %d cells, utilization %.1f%%" [llength [$block getInsts]] [expr {100.0 * [rsz::utilization]}]]

save_stage 4_1_cts
