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

# Read the parasitics: the top's own, then each partition copy's under its instance
set ::clock_tree_built 1
load_timing
if {$top_spef ne ""} {
  read_spef $top_spef
  puts "flat: top parasitics from $top_spef"
} else {
  puts "flat: no top parasitics, the top's own nets are timed without extracted wires"
}

# The linker gives each copy after the first a module of its own, named after the instance
set copies 0
foreach module_inst [[ord::get_db_block] getModInsts] {
  set module [[$module_inst getMaster] getName]
  foreach partition $partitions {
    if {$module eq $partition || [string match ${partition}_* $module]} {
      read_spef -path [$module_inst getName] $::env(PARTITION_DIR)/final.spef
      incr copies
    }
  }
}
puts "flat: $copies partition copies with their parasitics"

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
close $report
puts "flat: wrote $report_file"
