# Partition timing view, one corner a session

source [file dirname [info script]]/load.tcl
read_db $build/final.odb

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

# Leave on-chip variation to the top, which derates the view's arcs as it does its own cells
unset_timing_derate
read_spef $build/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
