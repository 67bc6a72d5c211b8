# Partition abstract

source [file dirname [info script]]/load.tcl
read_db $build/final.odb

write_abstract_lef -bloat_occupied_layers $build/$level.lef.full

# Drop the TopMetal1 obstruction of a partition. The partition's only TopMetal1 shapes are its
# supply pins, and the top lands TopVia2 on them and runs its own TopMetal1 straps up to their
# ends. The top keeps its obstruction, because it routes signals on TopMetal1.
set source [open $build/$level.lef.full]
set lines [split [read -nonewline $source] \n]
close $source
set target [open $build/$level.lef w]
set in_obstruction 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skip 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal1" && [llength $::env(PARTITIONS)] == 0}]
  }
  if {!$skip} {
    puts $target $line
  }
}
close $target
file delete $build/$level.lef.full
