# Fill and final database

source [file dirname [info script]]/load.tcl
read_db $build/5_4_eco.odb

set block [ord::get_db_block]

# Fill the rows with filler cells alone, because the decap cells break the Metal1 rules
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routed layout as the router sees it
file mkdir $build/reports
drt::check_drc -output_file $build/reports/final_drc.rpt
set violations [count_violations $build/reports/final_drc.rpt]
puts "final: $violations router rule violations"
puts "final: [check_antennas -report_file $build/reports/antenna_final.rpt] antenna faults"

# Count cells without fill and the core's utilization
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [$master isBlock]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "final: %d cells without fill, %.0f um2 of cells, utilization %.1f%%" \
  $cells $cell_area [expr {100.0 * [rsz::utilization]}]]

# Save the database, the DEF and the netlist before extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the extracted layout at both corners
set ::clock_tree_built 1
load_timing
read_extracted_parasitics $build/final.spef
set report $build/reports/final_timing.rpt
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
foreach each_corner $corners {
  report_checks -path_delay max -corner $each_corner -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner $each_corner -group_path_count 5 -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_corners final

# Report each SRAM's clock lead over its read registers, at the slowest corner loaded
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set sram_arrival [lindex [clock_arrival "[$inst getName]/A_CLK"] 0]
    set register_arrival [read_register_arrival $inst]
    puts [format "final: %-16s clock %.3f ns, read registers %.3f ns, lead %.3f ns" [$inst getName] \
      $sram_arrival $register_arrival [expr {$register_arrival - $sram_arrival}]]
  }
}
