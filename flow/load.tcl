# Libraries and settings

set level     $::env(LEVEL)
set build     $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_ref/lef/$sram.lef
}

# Read one corner, the slow one unless a session asks for another. Repair after the clock tree
# loads the slow and fast corners together, the slow one first.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
foreach each_corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $each_corner]
  }
  read_liberty {*}$corner_option $platform/lib/sg13g2_stdcell_[dict get $cell_corners $each_corner].lib
  foreach sram $srams {
    read_liberty {*}$corner_option $sram_ref/lib/${sram}_[dict get $sram_corners $each_corner].lib
  }
}

# Read the hardened partitions that this level places
foreach partition $::env(PARTITIONS) {
  read_lef $::env(PARTITION_DIR)/$partition.lef
  foreach each_corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $each_corner]
    }
    read_liberty {*}$corner_option $::env(PARTITION_DIR)/${partition}_$each_corner.lib
  }
}

source [file dirname [info script]]/$level.tcl

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Save the database and a DEF for the open tools
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# The sign-off command reads the slow corner at 1.12 times and the fast one at 0.88 times the
# extracted capacitance, with the kit's via resistances in ohms
set capacitance_scale {slow 1.12 typ 1 fast 0.88}
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Estimate wires as routing will make them. The level's settings give ohms and fF a micron: for
# each layer against the global routes, and for signal and clock nets against the placement's
# Steiner trees. Each corner takes the sign-off command's capacitance scale.
proc set_wire_estimates {} {
  foreach each_corner $::corners {
    set corner_option {}
    if {[llength $::corners] > 1} {
      set corner_option [list -corner $each_corner]
    }
    set scale [dict get $::capacitance_scale $each_corner]
    dict for {layer values} $::layer_rc {
      lassign $values ohms farads
      set_layer_rc {*}$corner_option -layer $layer -resistance [expr {1e-3 * $ohms}] \
        -capacitance [expr {1e-3 * $farads * $scale}]
    }
    foreach {via ohms} $::via_ohms {
      set_layer_rc {*}$corner_option -via $via -resistance [expr {1e-3 * $ohms}]
    }
    dict for {class values} $::wire_rc {
      lassign $values ohms farads
      set_wire_rc -$class {*}$corner_option -resistance [expr {1e-3 * $ohms}] \
        -capacitance [expr {1e-3 * $farads * $scale}]
    }
  }
}

# Time at the slow corner with on-chip variation
proc load_timing {} {
  read_sdc $::env(SDC)
  set_wire_estimates
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Count the pins over the routed layout's slew limit, with the parasitics that the stage reads
proc report_slews {tag} {
  set_max_transition $::routed_max_slew [current_design]
  puts [format "%s: %d pins over the routed slew limit of %.2f ns" $tag [sta::max_slew_violation_count] $::routed_max_slew]
}

# Extract the routed wires and time each loaded corner with its own capacitance, as the sign-off
# command does, so that repair sees the same loads
proc read_extracted_parasitics {spef} {
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} $::via_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  set nominal [open $spef]
  set text [read $nominal]
  close $nominal
  foreach each_corner $::corners {
    set scale [dict get $::capacitance_scale $each_corner]
    set corner_spef [file rootname $spef]_$each_corner.spef
    set scaled [open $corner_spef w]
    puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $scaled
    if {[llength $::corners] > 1} {
      read_spef -corner $each_corner $corner_spef
    } else {
      read_spef $corner_spef
    }
  }
}

# Give the worst and total negative slack of one corner, max for setup and min for hold
proc corner_slack {corner delay} {
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max 0.0 -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {1e9 * [$path slack]}]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  if {$worst == 1e9} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
    set worst [expr {$path eq "" ? 0.0 : 1e9 * [$path slack]}]
  }
  return [list $worst $total]
}

# Print setup and hold at each loaded corner under a stage's tag
proc report_corners {tag} {
  foreach corner $::corners {
    lassign [corner_slack $corner max] setup_wns setup_tns
    lassign [corner_slack $corner min] hold_wns hold_tns
    puts [format "%s: %s corner setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" \
      $tag $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

# Give the clock edge's arrival at a pin and whether the pin carries the clock inverted
proc clock_arrival {pin} {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  if {$rise <= $fall} {
    return [list $rise 0]
  }
  return [list $fall 1]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Average the clock arrival at the registers that an SRAM's read data feeds
proc read_register_arrival {sram} {
  set arrivals {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "D"} {
        lappend arrivals [lindex [clock_arrival "[[$sink getInst] getName]/CLK"] 0]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Count the violations in a report of the router's checker
proc count_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set source [open $report]
    foreach line [split [read $source] \n] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $source
  }
  return $violations
}

# Find the SRAMs' clock pins
proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
}

# Pair each flip-flop with its scan twin
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc excluded_from_scan {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Keep repair off the nets between output pins and their port buffers, so that a hold fix goes
# in ahead of the buffer and never leaves a weak cell driving the pin's load
proc keep_port_nets {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
      $net setDoNotTouch 1
      incr count
    }
  }
  return $count
}

proc release_port_nets {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}
