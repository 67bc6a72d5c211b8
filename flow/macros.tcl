# Macro placement

source [file dirname [info script]]/load.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Find a macro by the instance path that holds it
proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && ($name eq $path || [string match "$path.*" $name])} {
      return $inst
    }
  }
  error "no macro under $path"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Keep cells off a box
proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  return $blockage
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-24s %-3s at %9.2f %9.2f to %9.2f %9.2f" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc halo {inst size} {
  set box [$inst getBBox]
  keep_out [expr {[ord::dbu_to_microns [$box xMin]] - $size}] [expr {[ord::dbu_to_microns [$box yMin]] - $size}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $size}] [expr {[ord::dbu_to_microns [$box yMax]] + $size}]
}

if {[info exists sram_column]} {
  # Stack the partition's SRAMs on the south-west corner, each pin edge facing logic
  set y $core_lly
  foreach {name orientation space} $sram_column {
    set inst [find_macro $name]
    set y [expr {$core_lly + ceil(($y + $space - $core_lly) / 3.78 - 1e-6) * 3.78}]
    place_fixed $inst $core_llx $y $orientation
    halo $inst $sram_halo
    set y [expr {$y + [lindex [macro_size $inst] 1]}]
  }
}

if {[info exists partition_row]} {
  # Hang the partitions in a row beneath the north strip
  set strip_height [expr {$strip_rows * 3.78}]
  set x $core_llx
  foreach name $partition_row {
    set inst [find_macro $name]
    lassign [macro_size $inst] width height
    set y [expr {$core_ury - $strip_height - $height}]
    place_fixed $inst $x $y R0
    set x [expr {$x + $width + $channel_width}]
  }
  set partition_bottom $y
  set partition_east [expr {$x - $channel_width}]
  set east_column [expr {$core_urx - $partition_east}]

  # Close the channels to cells
  keep_out $core_llx [expr {$partition_bottom - $partition_halo}] [expr {$partition_east + $partition_halo}] \
    [expr {$core_ury - $strip_height}]

  # Spread the switch SRAMs along the south edge with their pins facing north
  set sram_width 0.0
  foreach name $switch_srams {
    set sram_width [expr {$sram_width + [lindex [macro_size [find_macro $name]] 0]}]
  }
  set gap [expr {floor(($core_urx - $core_llx - $sram_width) / ([llength $switch_srams] + 1) / 0.48) * 0.48}]
  if {$gap < 2.0 * $sram_halo} {
    error "the switch SRAMs need [format %.0f [expr {$sram_width + 10.0 * $sram_halo}]] um of core width"
  }
  set x [expr {$core_llx + $gap}]
  foreach name $switch_srams {
    set inst [find_macro $name]
    place_fixed $inst $x $core_lly MX
    halo $inst $sram_halo
    set x [expr {$x + [lindex [macro_size $inst] 0] + $gap}]
  }
  puts [format "macros: east column %.2f um wide, switch band %.2f um high, SRAM gaps %.2f um" \
    $east_column [expr {$partition_bottom - $core_lly}] $gap]
}

# Take the rows out from under the macros and out of the channels beside them. A row that
# touches a macro goes too, because its rail would run along the macro's edge and short to it.
cut_rows -halo_width_x $row_cut_x -halo_width_y 0.5

save_stage 2_2_macros
