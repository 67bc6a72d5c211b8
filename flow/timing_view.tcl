# Timing view and parasitics, one corner a session

source [file dirname [info script]]/load.tcl
read_db $build/final.odb
puts "view: $level at the $corner corner"

# Leave out the driving cells, which the top's own cells replace
set source [open $::env(SDC)]
set target [open $build/views_$corner.sdc w]
foreach line [split [read -nonewline $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $build/views_$corner.sdc

# Write this corner's parasitics. The kit's extraction rules hold a single model, so the corners
# differ only in capacitance, which is spread by the same factors as in sign-off timing.
set capacitance_spread {slow 1.12 typ 1.0 fast 0.88}
set spef $build/${level}_$corner.spef
set source [open $build/final.spef]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
    puts $target [format "*C_UNIT %g %s" [expr {$value * [dict get $capacitance_spread $corner]}] $unit]
    set scaled 1
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
if {!$scaled} {
  error "no C_UNIT line in $build/final.spef"
}
puts "view: parasitics at [dict get $capacitance_spread $corner] times the extracted capacitance in $spef"

# Leave on-chip variation to the top, which derates the view's arcs as it does its own cells
unset_timing_derate
read_spef $spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
puts "view: wrote $build/${level}_$corner.lib"
