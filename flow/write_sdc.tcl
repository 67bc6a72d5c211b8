# Constraints of one mode for the hand-off

source [file dirname [info script]]/load.tcl
read_db $build/final.odb

# Resolve the mode's constraints on the built tree and write them out flat
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $build/${level}_$mode.sdc
puts "sdc: $level mode $mode written to $build/${level}_$mode.sdc"
