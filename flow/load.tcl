# Libraries and settings

set level     $::env(LEVEL)
set build     $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_ref/lef/$sram.lef
}

# Read one corner, the slow one unless a session asks for another
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach sram $srams {
  read_liberty $sram_ref/lib/${sram}_[dict get $sram_corners $corner].lib
}

# Read the hardened partitions that this level places
foreach partition $::env(PARTITIONS) {
  read_lef $::env(PARTITION_DIR)/$partition.lef
  read_liberty $::env(PARTITION_DIR)/${partition}_$corner.lib
}

source [file dirname [info script]]/$level.tcl

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Save the database and a DEF for the open tools
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Time at the slow corner with on-chip variation
proc load_timing {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Pair each flip-flop with its scan twin
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc excluded_from_scan {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
