# Floorplan

source [file dirname [info script]]/load.tcl

read_verilog $build/synth.v
link_design $level
load_timing

# Remove the buffer trees that synthesis leaves to placement
remove_buffers

# Sum the level's own area with flip-flops at their scan twins' size
set block [ord::get_db_block]
set own_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]] && ![excluded_from_scan $inst]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[lsearch -exact $::env(PARTITIONS) [$master getName]] >= 0} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set own_area [expr {$own_area + $area}]
  }
}

# Keep the outline that went to chip integration, where the level's settings give it, and
# measure the utilization inside it. Otherwise size the die from the utilization and its aspect
# (height over width), with the core rounded up to whole sites and rows.
lassign $core_margin margin_x margin_y
set site_width 0.48
set row_height 3.78
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_width  [expr {$die_width - 2.0 * $margin_x}]
  set core_height [expr {$die_height - 2.0 * $margin_y}]
} else {
  set core_area [expr {$partition_area + $own_area / $utilization}]
  set a $die_aspect
  set b [expr {-(2.0 * $margin_y + 2.0 * $margin_x * $a)}]
  set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
  set die_width  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set die_height [expr {$a * $die_width}]
  set core_width  [expr {ceil(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {ceil(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
  set die_width   [expr {$core_width + 2.0 * $margin_x}]
  set die_height  [expr {$core_height + 2.0 * $margin_y}]
}

puts [format "floorplan: own area %.0f um2, partitions %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $own_area $partition_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%% over the core less partitions" \
  [expr {100.0 * $own_area / ($core_width * $core_height - $partition_area)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put Metal1 to Metal5 tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 2_1_floorplan
