# Synthesis script

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set_thread_count $::env(THREADS)

# Read the slow corner, cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_libs/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# Bar cells that the platform bars, and fill and antenna cells
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Registers keep their names and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design, with a hardened level as a black box
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# The constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort max

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_estimate > $out/synth_estimate.rpt
report_self_check > $out/synth_self_check.rpt
