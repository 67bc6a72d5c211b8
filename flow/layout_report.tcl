# Layout figures of a finished level

source [file dirname [info script]]/load.tcl

set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} {
  set database $::env(LAYOUT_DB)
}
set spef $build/final.spef
if {[info exists ::env(LAYOUT_SPEF)]} {
  set spef $::env(LAYOUT_SPEF)
}
set report_file $build/reports/layout_$corner.txt
if {[info exists ::env(LAYOUT_REPORT)]} {
  set report_file $::env(LAYOUT_REPORT)
}
read_db $database
set block [ord::get_db_block]
puts "layout_report: $level at the $corner corner from $database"

set figures [list level $level corner $corner database $database]

# Utilization: cells and SRAMs over the core, less the partitions' outlines at the top
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set own_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] in $::env(PARTITIONS)} {
    lappend partitions $inst
    set core_area [expr {$core_area - $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set own_area [expr {$own_area + $area}]
  }
}
lappend figures utilization_pct [format %.2f [expr {100.0 * $own_area / $core_area}]]
lappend figures partitions [llength $partitions]
puts [format "layout_report: utilization %.2f%% of %.0f um2" [expr {100.0 * $own_area / $core_area}] $core_area]

# Channels between neighbouring partitions, west to east
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
for {set k 0} {$k < [llength $row] - 1} {incr k} {
  set west [lindex $row $k]
  set east [lindex $row [expr {$k + 1}]]
  set width [ord::dbu_to_microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend figures channel_[$west getName]_[$east getName]_um [format %.3f $width]
  puts [format "layout_report: channel %s to %s %.3f um" [$west getName] [$east getName] $width]
}

# Time the extracted layout in the functional mode unless the caller names another
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
lappend figures mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
load_timing

# Read the extracted parasitics, or estimate them from placement on a level not yet routed
if {$spef ne ""} {
  read_spef $spef
  lappend figures parasitics $spef
} else {
  estimate_parasitics -placement
  lappend figures parasitics placement
}

# Insertion delay and skew of each clock that reaches registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4
  set latency [sta::redirect_string_end]
  set earliest {}
  set latest {}
  foreach line [split $latency \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend earliest $early
      lappend latest $late
    }
  }
  if {$earliest eq ""} {
    puts "layout_report: clock $name reaches no register"
    lappend figures clock_${name}_registers 0
    continue
  }
  sta::redirect_string_begin
  report_clock_skew -clock $clock -digits 4
  report_clock_skew -hold -clock $clock -digits 4
  set skews [sta::redirect_string_end]
  set setup_skew [lindex [regexp -inline {(-?[0-9.]+)\s+setup skew} $skews] 1]
  set hold_skew [lindex [regexp -inline {(-?[0-9.]+)\s+hold skew} $skews] 1]
  lappend figures clock_${name}_insertion_min_ns [tcl::mathfunc::min {*}$earliest]
  lappend figures clock_${name}_insertion_max_ns [tcl::mathfunc::max {*}$latest]
  lappend figures clock_${name}_setup_skew_ns $setup_skew
  lappend figures clock_${name}_hold_skew_ns $hold_skew
  puts [format "layout_report: clock %s insertion %s to %s ns, setup skew %s ns, hold skew %s ns" $name \
    [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] $setup_skew $hold_skew]
}

# Write the figures, one key and value a line
file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach {key value} $figures {
  puts $report "$key $value"
}
close $report
puts "layout_report: wrote $report_file"
