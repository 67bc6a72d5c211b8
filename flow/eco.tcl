# Timing ECO on the routed layout

source [file dirname [info script]]/load.tcl
read_db $build/5_3_repair.odb
set ::clock_tree_built 1
load_timing

set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal $routing_layers

# Settings of the router's own repair, where the tools give a hook for this stage
if {[info exists ::env(LAYOUT_ECO_HOOK)] && $::env(LAYOUT_ECO_HOOK) ne ""} {
  source $::env(LAYOUT_ECO_HOOK)
}

# Time the repaired wires as the sign-off command does
read_extracted_parasitics $build/5_3_repair.spef
puts "eco: repaired layout"
report_corners eco

# Count the endpoints that miss at any loaded corner and, where the level asks for it, the pins
# over the libraries' own slew limits. The flow's tighter routed limit stays off here, because
# 2,300 routed nets of the top exceed it and repairing them all would move most of the layout.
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
  if {[info exists ::eco_repair_design]} {
    set_max_transition 10.0 [current_design]
    incr misses [sta::max_slew_violation_count]
  }
  return $misses
}

# Upsize the one-size hold buffers that input pins drive where setup runs short. On the pin's
# long net such a buffer costs 0.3 ns at the slow corner, and the rounds below restore hold.
set edits 0
if {[info exists eco_port_hold_cell]} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match hold* [$inst getName]]} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/X] slack_max]
      if {$slack < $routed_setup_margin} {
        puts [format "eco: %s on %s (%s) at %.3f ns of setup slack becomes %s" [$inst getName] \
          [$bterm getName] [[$inst getMaster] getName] $slack $eco_port_hold_cell]
        replace_cell [$inst getName] $eco_port_hold_cell
        incr edits
      }
    }
  }
}

# Delay each reset pin ahead of its synchronizer's first stage. In scan mode the tester drives the
# pin against clk with no input delay, and the stage stands beside the pin, so its hold check
# fails by up to 0.07 ns at the fast corner; the functional modes bound the path to one period.
if {[info exists eco_reset_delay_cell]} {
  foreach {port pattern} $pin_registers {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match $pattern $name] || ![string match $synchronizer_first_stages $name]} {
        continue
      }
      set location [$inst getLocation]
      insert_buffer -buffer_cell $eco_reset_delay_cell -load_pins [get_pins $name/D] \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name reset_delay -net_name reset_delay
      puts "eco: $eco_reset_delay_cell ahead of $name/D from $port"
      incr edits
    }
  }
}

# Take the buffers out of long chains on the paths that still miss. The placement repair can
# string a wide select net through twenty buffers in series, each driving seven loads and the next
# (the top's switch ingress FIFOs on the netlists of commit 7ce4ade, -0.130 ns after three rounds),
# which sizing cannot mend; the design repair then builds a tree in their place.
proc chain_buffers_on_misses {limit} {
  set block [ord::get_db_block]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set run {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"
          && ![string match hold* [$inst getName]] && ![string match reset_delay* [$inst getName]]} {
        if {[lindex $run end] ne [$inst getName]} {
          lappend run [$inst getName]
        }
      } else {
        if {[llength $run] > $limit} {
          lappend names {*}$run
        }
        set run {}
      }
    }
  }
  return [lsort -unique $names]
}

# Mend the paths and slews that the first repair left, with a small margin, and route only the
# nets that change. The first repair's wide margin buffers whole cones; each round here works on
# the endpoints that still miss once the layout is extracted again, up to eco_rounds rounds.
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
set round 0
while {($edits || [count_misses]) && $round < $eco_rounds} {
  incr round
  set edits 0
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [sram_clock_pins]
  global_route -start_incremental
  keep_port_nets
  if {$round == 1} {
    set chained [chain_buffers_on_misses $buffer_chain_limit]
    if {[llength $chained]} {
      remove_buffers {*}$chained
      set_max_transition 10.0 [current_design]
      repair_design
      puts "eco: [llength $chained] buffers taken out of chains deeper than $buffer_chain_limit on missing paths"
    }
  }
  if {[info exists eco_repair_design]} {
    repair_design
  }
  set_max_transition $routed_max_slew [current_design]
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
  if {[info exists eco_repair_design]} {
    set_max_transition 10.0 [current_design]
    puts "eco: [sta::max_slew_violation_count] pins over their slew limits"
  }
}
if {$round == 0} {
  puts "eco: nothing to mend"
}
report_slews eco
puts [format "eco: %d cells, utilization %.1f%%" [llength [$block getInsts]] [expr {100.0 * [rsz::utilization]}]]

save_stage 5_4_eco
