# Layout picture

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
foreach partition $::env(PARTITIONS) {
  read_lef $::env(PARTITION_DIR)/$partition.lef
}

set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $build/$stage.def

# Draw at 3 um a pixel, the coarsest at which the viewer still draws the cells
set resolution 3.0

# Leave the supply grid out, which would hide the cells
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/$stage.png
