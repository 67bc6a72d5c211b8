# Detailed placement and timing

source [file dirname [info script]]/load.tcl
read_db $build/3_2_chains.odb
load_timing

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal $routing_layers

detailed_placement

# Repair setup with ideal clocks, then legalize what the repair moved or added
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# Release the reset synchronizers and the pin regions once their cells stand beside their pins,
# so that later repair may put buffers there and the final placement check sees no region to
# keep. The tree's buffers join no group: with the host pins' region kept, those of its 2,300
# cells lined up along its lower edge, and one row's supply rail and pins there went over the
# electromigration limit (run pointsman_osc-route-8).
set released {}
if {[info exists pin_regions]} {
  foreach {name patterns density} $pin_regions {
    lappend released $name
  }
}
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match *_sync [$group getName]] || [$group getName] in $released} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match *_sync [$region getName]] || [$region getName] in $released} {
    odb::dbRegion_destroy $region
  }
}
check_placement -verbose

# Report setup at the slow corner with ideal clocks, and hold for reference
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "detail: setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, utilization %.1f%%" \
  $wns $tns $hold [expr {100.0 * [rsz::utilization]}]]

# Report the worst setup path of each group
foreach group [sta::path_group_names] {
  set path [lindex [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "detail: group %-14s setup slack %7.3f ns from %s to %s" $group [expr {1e9 * [$path slack]}] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

report_slews detail

save_stage 3_3_detail
