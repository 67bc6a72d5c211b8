# Partition timing view, one corner a session

source [file dirname [info script]]/load.tcl
read_db $build/3_2_detail.odb

# Leave out the driving cells, which the top's own cells replace
set source [open $::env(SDC)]
set target [open $build/views.sdc w]
foreach line [split [read -nonewline $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $build/views.sdc

# Leave on-chip variation to the top, which derates the view's arcs as it does its own cells
unset_timing_derate
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
