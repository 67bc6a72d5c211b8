# Scan chain stitching

source [file dirname [info script]]/load.tcl
read_db $build/3_1_global.odb
load_timing

if {![info exists scan_chains]} {
  puts "scan: no chains stitched at this level"
  save_stage 3_2_chains
  exit
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flip-flops
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]

# Join each synchronizer's first stage to the flip-flop that it feeds, so that no chain ends on it
# and its output reaches nothing but the second stage
set follower {}
foreach inst $flops {
  foreach pattern $synchronizer_first_stages {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach sink [[output_net $inst Q] getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] getName] in $scan_masters} {
        dict set follower [$inst getName] [$sink getInst]
      }
    }
  }
}
set followers {}
foreach second [dict values $follower] {
  lappend followers [$second getName]
}

# Group the flip-flops into units that stay together, each placed where its first flip-flop is
set units {}
foreach inst $flops {
  if {[$inst getName] in $followers} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower [$inst getName]]} {
    lappend members [dict get $follower [$inst getName]]
  }
  lassign [centre $inst] x y
  lappend units [list $x $y $members]
}
puts "scan: $flop_count flip-flops in [llength $units] units, [dict size $follower] synchronizer pairs"

# Give every chain a band of the core, the first chain at the top, with lengths that differ by one
# at most. A pair that would overflow a chain waits for the next chain.
set chain_length [expr {$flop_count / $scan_chains}]
set longer_chains [expr {$flop_count % $scan_chains}]
set pending [lsort -real -decreasing -index 1 $units]
for {set k 0} {$k < $scan_chains} {incr k} {
  set wanted [expr {$chain_length + ($k < $longer_chains ? 1 : 0)}]
  set band($k) {}
  set count 0
  set index 0
  while {$count < $wanted} {
    if {$index >= [llength $pending]} {
      error "chain $k cannot be filled to $wanted flip-flops"
    }
    set unit [lindex $pending $index]
    set size [llength [lindex $unit 2]]
    if {$count + $size > $wanted} {
      incr index
      continue
    }
    lappend band($k) $unit
    set pending [lreplace $pending $index $index]
    set index 0
    incr count $size
  }
}

# Order each band as a serpentine of an odd number of strips, so that it runs from one edge to the
# other in the level's scan direction. The strip count balances the east-west runs against the
# zigzag within a strip.
if {![info exists scan_direction]} {
  set scan_direction east
}
if {![info exists scan_output_lockup]} {
  set scan_output_lockup 1
}
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set low 1e9
  set high -1e9
  foreach unit $band($k) {
    set low  [expr {min($low, [lindex $unit 1])}]
    set high [expr {max($high, [lindex $unit 1])}]
  }
  set height [expr {max($high - $low, 1.0)}]
  set strips [expr {int(round(sqrt([llength $band($k)] * $height / 3.0 / $core_width)))}]
  set strips [expr {max(1, $strips - ($strips % 2 == 0 ? 1 : 0))}]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set strip {}
    foreach unit $band($k) {
      set row [expr {min($strips - 1, int(($high - [lindex $unit 1]) / $height * $strips))}]
      if {$row == $s} {
        lappend strip $unit
      }
    }
    if {($s % 2 == 0) == ($scan_direction eq "east")} {
      set strip [lsort -real -increasing -index 0 $strip]
    } else {
      set strip [lsort -real -decreasing -index 0 $strip]
    }
    foreach unit $strip {
      lappend order {*}[lindex $unit 2]
    }
  }
  lappend chains $order
}

# Find the clock and the scan ports
set clock_net [[$block findBTerm clk] getNet]
set lockup [$db findMaster $lockup_cell]
set tie [$db findMaster $tie_high_cell]
set port_master [$db findMaster $port_buffer]
set core_llx [ord::dbu_to_microns [$core xMin]]
set die_urx [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core_urx [ord::dbu_to_microns [$core xMax]]

# Stitch each chain: scan_in to the first SCD, Q to the next SCD, and the last Q through a lockup
# latch to scan_out. The latch is open while the clock is low, so data leaves half a period after
# the last flip-flop's edge and the next partition's first flip-flop has no hold race.
set report [open $build/scan_chains.txt w]
set wire_total 0.0
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  lassign [centre [lindex $chain 0]] last_x last_y

  if {[info exists scan_chain_source]} {
    # Continue the chain that leaves the last partition
    lassign $scan_chain_source source_name source_pin
    set source [[find_instance $source_name] findITerm "$source_pin\[$k\]"]
    set previous [$source getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${source_name}_${source_pin}_$k"]
      $source connect $previous
    }
    lassign [$source getAvgXY] found source_x source_y
    set source_x [ord::dbu_to_microns $source_x]
    set source_y [ord::dbu_to_microns $source_y]
    set wire_length [expr {abs($source_x - $last_x) + abs($source_y - $last_y)}]
  } else {
    set input [$block findBTerm "scan_in\[$k\]"]
    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$k\]"]
      $input connect $input_net
    }

    # Buffer the scan input at its pin, as every other port is. Repair would take the buffer out
    # again and leave the pin on a flip-flop, so it is kept untouched.
    set previous ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set previous [output_net [$iterm getInst] X]
        [$iterm getInst] setDoNotTouch 1
      }
    }
    if {$previous eq ""} {
      set input_buffer [odb::dbInst_create $block $port_master "scan_in_buffer_$k"]
      set previous [odb::dbNet_create $block "scan_in_buffered_$k"]
      [$input_buffer findITerm A] connect $input_net
      [$input_buffer findITerm X] connect $previous
      $input_buffer setLocation [ord::microns_to_dbu [expr {$core_llx + 1.0}]] [ord::microns_to_dbu [pin_y $input]]
      $input_buffer setPlacementStatus PLACED
      $input_buffer setDoNotTouch 1
    }
    set wire_length [expr {[pin_y $input] - $last_y}]
    set wire_length [expr {abs($wire_length) + $last_x}]
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst Q]
    lassign [centre $inst] x y
    set wire_length [expr {$wire_length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # Free the scan output from the constant that drives it in the netlist
  set output [$block findBTerm "scan_out\[$k\]"]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    $output disconnect
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [llength [$old_net getITerms]] == 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    } elseif {[$old_net getName] eq "scan_out\[$k\]"} {
      $old_net rename "scan_constant_$k"
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
  $output connect $out_net

  # Put the lockup latch and its tie cell beside the scan output pin. A level whose chains end at
  # the tester leaves the latch out, because it would hand the pin only half a period.
  set out_y [pin_y $output]
  set output_buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$k"]
  [$output_buffer findITerm X] connect $out_net
  if {$scan_direction eq "east"} {
    set buffer_x [expr {$core_urx - [ord::dbu_to_microns [$port_master getWidth]] - 1.0}]
  } else {
    set buffer_x [expr {$core_llx + 1.0}]
  }
  set placed [list $output_buffer $buffer_x]
  set latch_x $buffer_x
  set lockup_name none
  if {$scan_output_lockup} {
    set latch [odb::dbInst_create $block $lockup "scan_lockup_$k"]
    set latch_net [odb::dbNet_create $block "scan_lockup_q_$k"]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect $latch_net
    [$output_buffer findITerm A] connect $latch_net
    set tie_cell [odb::dbInst_create $block $tie "scan_lockup_tie_$k"]
    set tie_net [odb::dbNet_create $block "scan_lockup_reset_$k"]
    [$tie_cell findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    if {$scan_direction eq "east"} {
      set latch_x [expr {$buffer_x - [ord::dbu_to_microns [$lockup getWidth]] - 1.0}]
      set tie_x [expr {$latch_x - [ord::dbu_to_microns [$tie getWidth]] - 1.0}]
    } else {
      set latch_x [expr {$buffer_x + [ord::dbu_to_microns [$port_master getWidth]] + 1.0}]
      set tie_x [expr {$latch_x + [ord::dbu_to_microns [$lockup getWidth]] + 1.0}]
    }
    lappend placed $latch $latch_x $tie_cell $tie_x
    set lockup_name scan_lockup_$k
  } else {
    [$output_buffer findITerm A] connect $previous
  }
  foreach {cell x} $placed {
    $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $out_y]
    $cell setPlacementStatus PLACED
  }
  set wire_length [expr {$wire_length + abs($latch_x - $last_x) + abs($out_y - $last_y)}]
  set wire_total [expr {$wire_total + $wire_length}]

  puts [format "scan: chain %d %4d flip-flops, %.0f um, from %s to %s" $k [llength $chain] $wire_length \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  set start "scan_in\[$k\]"
  if {[info exists scan_chain_source]} {
    set start "[join $scan_chain_source /]\[$k\]"
  }
  puts $report "chain $k length [llength $chain] $start scan_out\[$k\] lockup $lockup_name"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report
puts [format "scan: %d chains, %d flip-flops, %.1f mm of chain by Manhattan distance" $scan_chains $flop_count \
  [expr {$wire_total / 1000.0}]]

global_connect

# Report the scan enable tree
proc tree_depth {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set deepest [expr {max($deepest, 1 + [tree_depth [$output getNet]])}]
        }
      }
    }
  }
  return $deepest
}
set enable_net [[$block findBTerm scan_en] getNet]
puts "scan: scan_en drives [llength [$enable_net getITerms]] pins directly, tree depth [tree_depth $enable_net]"

# Repair the fanout and wires that the chains added
estimate_parasitics -placement
repair_design
puts "scan: scan_en drives [llength [$enable_net getITerms]] pins directly, tree depth [tree_depth $enable_net]"

save_stage 3_2_chains
