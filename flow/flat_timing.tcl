# Flat timing across the hierarchy

# Time the partitions from their own netlists, so their views stay unread
set partitions $::env(PARTITIONS)
set ::env(PARTITIONS) {}
source [file dirname [info script]]/load.tcl

set mode $::env(SIGNOFF_MODE)
set top_netlist $build/final.v
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
}
set top_spef $build/final.spef
if {[info exists ::env(FLAT_TOP_SPEF)]} {
  set top_spef $::env(FLAT_TOP_SPEF)
}
set report_file $build/reports/flat_${mode}_$corner.txt
if {[info exists ::env(FLAT_REPORT)]} {
  set report_file $::env(FLAT_REPORT)
}
puts "flat: $level in mode $mode at the $corner corner"

# Link the top's netlist with the partition's
read_verilog $top_netlist
read_verilog $::env(PARTITION_DIR)/final.v
link_design -hier $level

# Copy an extracted SPEF with this corner's capacitance. The kit's extraction rules hold a single
# model, so the corners differ only in capacitance, spread as in sign-off timing.
set capacitance_spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
file mkdir $build/flat_parasitics
proc corner_spef {spef name} {
  set target_name $::build/flat_parasitics/${name}_$::corner.spef
  set source [open $spef]
  set target [open $target_name w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $target [format "*C_UNIT %g %s" [expr {$value * $::capacitance_spread}] $unit]
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "no C_UNIT line in $spef"
  }
  return $target_name
}

# Read the parasitics: the top's own, then each partition copy's under its instance. The
# constraints are read after them, because the port budgets stand at the mean clock arrival of
# the registers, which must be found on the extracted wires of every copy.
set ::clock_tree_built 1
if {$top_spef ne ""} {
  read_spef [corner_spef $top_spef $level]
  puts "flat: top parasitics from $top_spef at $capacitance_spread times its capacitance"
} else {
  puts "flat: no top parasitics, the top's own nets are timed without extracted wires"
}

# The linker gives each copy after the first a module of its own, named after the instance
set copies 0
set copy_names {}
foreach partition $partitions {
  set partition_spef [corner_spef $::env(PARTITION_DIR)/final.spef $partition]
  foreach module_inst [[ord::get_db_block] getModInsts] {
    set module [[$module_inst getMaster] getName]
    if {$module eq $partition || [string match ${partition}_* $module]} {
      read_spef -path [$module_inst getName] $partition_spef
      lappend copy_names [$module_inst getName]
      incr copies
    }
  }
}
puts "flat: $copies partition copies with their parasitics"
load_timing

# Worst and total slack, setup and hold, in the one scene of this session
set scene [get_name [sta::cmd_scene]]
lassign [corner_slack $scene max] setup_wns setup_tns
lassign [corner_slack $scene min] hold_wns hold_tns
puts [format "flat: %s %s setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Name the end of the worst path of each check
set worst_pins {}
foreach delay {max min} check {setup hold} {
  set path [lindex [find_timing_paths -corner $scene -path_delay $delay -sort_by_slack] 0]
  if {$path ne ""} {
    lappend worst_pins $check [get_full_name [$path pin]]
    puts [format "flat: worst %s path %.3f ns to %s" $check [expr {1e9 * [$path slack]}] [get_full_name [$path pin]]]
  }
}

# Clock arrival at every register and SRAM clock pin, grouped by partition copy and the top's own.
# The register list holds the SRAMs' clock pins too.
set clock_file [file rootname $report_file]_clocks.txt
set clock_report [open $clock_file w]
puts $clock_report "# clock pin arrival_ns inverted group"
set clock_figures {}
set cell_arrivals {}

# Find the registers that source a generated clock, such as the divider's, back through the
# buffers of their own tree. The tree clocks them early on purpose, so they are reported apart
# and left out of the leaves' skew.
set source_registers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[catch {get_cells -of_objects $source} cell] || $cell eq ""} {
      continue
    }
    for {set depth 0} {$depth < 20} {incr depth} {
      if {[get_property $cell is_sequential]} {
        lappend source_registers [get_full_name $cell]
        break
      }
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set driver [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
    }
  }
}
puts "flat: registers that source generated clocks: [lsort -unique $source_registers]"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set inverted [expr {$fall < $rise}]
    set arrival [expr {min($rise, $fall)}]
    if {abs($arrival) > 1e6} {
      incr unreached
      continue
    }
    set group top
    foreach copy $copy_names {
      if {[string match $copy/* $pin_name]} {
        set group $copy
      }
    }
    if {[get_full_name [get_cells -of_objects $pin]] in $source_registers} {
      set group clock_source
    }
    puts $clock_report [format "%s %s %.4f %d %s" $name $pin_name $arrival $inverted $group]
    dict set cell_arrivals [get_full_name [get_cells -of_objects $pin]] [list $name $arrival]
    dict lappend arrivals $group $arrival
    if {$group ne "clock_source"} {
      dict lappend arrivals all $arrival
    }
  }
  if {$unreached > 0} {
    puts "flat: clock $name has no arrival at $unreached register clock pins"
  }
  lappend clock_figures [list $name unreached $unreached]
  if {![dict exists $arrivals all]} {
    puts "flat: clock $name reaches no register"
    continue
  }
  foreach group [dict keys $arrivals] {
    set values [dict get $arrivals $group]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    lappend clock_figures [list $name $group [llength $values] $earliest $latest]
    puts [format "flat: clock %s %s %d pins, insertion %.3f to %.3f ns, skew %.3f ns" $name $group \
      [llength $values] $earliest $latest [expr {$latest - $earliest}]]
  }
}
close $clock_report
puts "flat: wrote $clock_file"

# Registers on port paths: those whose data pins an input reaches, and those whose clock pins start
# a path to an output. The resets, test pins and scan inputs reach only reset, select and scan pins,
# and the divider's register reaches the forwarded clock's pin as a clock.
set port_cells {}
foreach port [all_inputs] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin eq "D" || [string match A_DIN* $lib_pin] || [string match A_ADDR* $lib_pin]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell] == 1 &&
        [get_full_name $cell] ni $source_registers} {
      dict set port_cells [get_full_name $cell] 1
    }
  }
}
set port_figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach cell [dict keys $port_cells] {
    if {[dict exists $cell_arrivals $cell] && [lindex [dict get $cell_arrivals $cell] 0] eq $name} {
      lappend values [lindex [dict get $cell_arrivals $cell] 1]
    }
  }
  if {$values eq ""} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  foreach value $values {
    set spread [expr {max($spread, abs($value - $mean))}]
  }
  lappend port_figures [list $name [llength $values] $mean $spread [get_property $clock period]]
  puts [format "flat: clock %s %d port registers, mean arrival %.3f ns, farthest %.3f ns from it" \
    $name [llength $values] $mean $spread]
}

# Arrival of each forwarded clock at its output port
set port_arrivals {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] eq "output" && [llength [get_ports -quiet [get_full_name $source]]] == 1} {
      set arrival [get_property $source arrival_max_rise]
      lappend port_arrivals [list [get_full_name $source] $arrival]
      puts [format "flat: forwarded clock %s at port %s %.3f ns" [get_name $clock] [get_full_name $source] $arrival]
    }
  }
}

# Write the figures, one key and value a line
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "partition_copies $copies"
puts $report "top_parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $report [format "setup_wns_ns %.4f" $setup_wns]
puts $report [format "setup_tns_ns %.4f" $setup_tns]
puts $report [format "hold_wns_ns %.4f" $hold_wns]
puts $report [format "hold_tns_ns %.4f" $hold_tns]
foreach {check pin} $worst_pins {
  puts $report "${check}_worst_pin $pin"
}
foreach figure $port_figures {
  lassign $figure name count mean spread period
  puts $report "clock_${name}_port_registers $count"
  puts $report [format "clock_%s_period_ns %.4f" $name $period]
  puts $report [format "clock_%s_port_mean_ns %.4f" $name $mean]
  puts $report [format "clock_%s_port_spread_ns %.4f" $name $spread]
}
foreach port $port_arrivals {
  puts $report [format "port_%s_clock_arrival_ns %.4f" {*}$port]
}
foreach figure $clock_figures {
  lassign $figure name group count earliest latest
  if {$group eq "unreached"} {
    puts $report "clock_${name}_unreached_pins $count"
    continue
  }
  puts $report "clock_${name}_${group}_pins $count"
  puts $report [format "clock_%s_%s_insertion_min_ns %.4f" $name $group $earliest]
  puts $report [format "clock_%s_%s_insertion_max_ns %.4f" $name $group $latest]
  puts $report [format "clock_%s_%s_skew_ns %.4f" $name $group [expr {$latest - $earliest}]]
}
close $report
puts "flat: wrote $report_file"
