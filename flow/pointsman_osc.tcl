# Top level settings

# floorplan: the die of release 1.1, which went to chip integration. It was sized for 64.5%,
# within the specification's 64% and its floorplan tolerance, so that the die, rounded to whole
# rows, stays within the die area goal; at 64.0% the grown netlist gave 8,860,113 um2 against
# 8,850,000.
set die_size {4202.88 2101.68}
set core_margin {9.60 7.56}

# macros
set partition_row  {u_degree1 u_degree2 u_degree3 u_degree4}
set channel_width  39.84
set strip_rows     6
set partition_halo 5.0
set switch_srams   {u_switch.u_buf_ram0 u_switch.u_buf_ram1 u_switch.u_buf_ram2 u_switch.u_buf_ram3}
set row_cut_x      19.92
set sram_halo      10.0

# pins
set pin_layers {horizontal Metal3 vertical Metal4}
set pin_groups {
  north {deg1_ deg2_ deg3_ deg4_ host_in_ host_out_ axil_ irq clk_axi_out}
  west  {clk tck rst_n rst_axi_n trst_n test_mode scan_en scan_in scan_out tms tdi tdo}
}

# scan: the chains come out of degree 4 on its east edge and run west to scan_out. The divider's
# flip-flop stays off them with the TAP's, because the tree clocks it 2 ns early to align the
# divided clock, which breaks the port skew of the scan mode.
set scan_exclude {u_jtag_tap.* u_clock_divider.*}
set scan_chains 8
set scan_chain_source {u_degree4 scan_out}
set scan_direction west
set scan_output_lockup 0
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set synchronizer_first_stages {*.meta$_*}

# power grid: TopMetal2 straps 26 um wide, because the strap beside the east tap carries 125.5 mA
# at 1.25 times the workload's peak, over the 123.2 mA that 22 um allow (run pointsman_osc-signoff-13);
# TopMetal1 4 um, as in the partitions; Metal4 feeds at half the partition's pitch, because the
# cell rails of the dense band were over their electromigration limit between feeds
set routing_layers Metal2-TopMetal1
set grid {
  rail_width   0.44
  metal4_width 1.84   metal4_pitch 36.48  metal4_offset 18.0
  metal5_width 2.00   metal5_pitch 37.80  metal5_offset 9.45
  top1_width   4.00
  top2_width   26.0   top2_spacing 6.0    top2_pitch   110.0
}
set supply_pin_layer TopMetal2
set taps_per_rail    5

# wire estimates, in ohms and fF a micron at nominal capacitance, fitted by make wire-fit to the
# extracted routes of run pointsman_osc-route-11. The layers' values count vias apart at the kit's
# resistances; those of signal and clock nets take them in, since vias carry 82% of a routed
# signal net's resistance, and their resistance is fitted on nets over 100 um.
set layer_rc {
  Metal2 {0.44 0.180}
  Metal3 {0.46 0.178}
  Metal4 {0.44 0.149}
  Metal5 {0.44 0.158}
}
set wire_rc {
  signal {1.45 0.218}
  clock  {4.26 0.179}
}

# placement: the host output buffer and the host input's register slice stay under their pins in
# the east column, because the ready inputs enable their registers within the port budget. The
# region is sized for 45% density, with the gates that feed the group alone.
set pin_regions {
  host_pins {
    u_switch.u_host_out.u_pins.* u_switch.u_host_in.slice_* u_switch.u_host_in.skid_*
    u_switch.u_host_in.host_in_tready*
  } 0.45
}
set pin_registers {
  rst_n     u_reset_ctrl.u_core_sync.*
  rst_axi_n u_reset_ctrl.u_axi_sync.*
}
set pin_register_box {30.0 60.0}
set read_register_rows 4
set buffer_chain_limit 12
set reset_tree_fanout 8
set reset_tree_reach 100.0
set reset_tree_cell sg13g2_buf_4
set port_buffer   sg13g2_buf_4
set place_density 0.70

# clock tree and repair
set clock_leaf_size 8
set clock_max_skew 0.10
set clock_long_net 400.0
set sram_clock_lead 0.30
set sram_clock_buffer sg13g2_buf_8
set sram_clock_inverter sg13g2_inv_8
# The tree's repair keeps no setup margin at the top. The fitted estimates read as extraction
# does on average, the routed repair keeps its own margin, and each ps asked for here was paid
# for with cells resized throughout the top (run pointsman_osc-route-15).
set setup_margin 0.0
set hold_margin 0.10
set sram_hold_margin 0.05
# The divider's flip-flop hangs on a trunk net, whose slew there was 287 ps at the typical corner
# (run pointsman_osc-signoff-4), so it gets a buffer of its own
set trunk_sink_buffer sg13g2_buf_4

# routing: the east column's wires run north-south on Metal2 and Metal4 and the band's buses
# east-west on Metal3 over the switch SRAMs, so these layers keep more of their tracks than in the
# partition. At 0.65, 0.3 and 0.15 global route handed on 511 tracks, most of them on these
# layers, and detailed routing found room for more than that (runs pointsman_osc-route-15,
# pointsman_osc-groute-12, pointsman_osc-groute-14 and pointsman_osc-groute-16).
set route_adjustments {Metal2 0.55 Metal3 0.2 Metal4 0.1 above 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_partition_span 200.0
set route_iterations 64
set routed_setup_margin 0.20
set routed_hold_margin 0.05
set eco_setup_margin 0.05
# Each round of the ECO routes and extracts its changes again, and the top's last paths moved by
# 0.01 to 0.02 ns from round to round (-0.033, -0.026 and -0.040 ns on the netlists of commit
# 7ce4ade), so the top takes up to six rounds and stops at the first that leaves no miss; on those
# netlists rounds 4 to 6 read -0.042, -0.031 and -0.032 ns
set eco_rounds 6
# The routed repair holds slews to 0.50 ns. The limit of 0.35 ns dated from run
# pointsman_osc-signoff-2, when the flow read slews up to 0.46 ns better than sign-off, before it
# took sign-off's capacitance scaling and via resistances; at 0.35 ns the repair buffered 7,310
# nets and the routed top stood at 74.86% utilization (run pointsman_osc-route-9).
set routed_max_slew 0.50
# routed ECO: an SRAM data pin was left at 0.81 ns against its 0.595 ns limit, the hold buffer
# on host_out_tready cost 0.31 ns of a path that missed by 0.07 ns, and rst_n met the first
# stage of its synchronizer 0.07 ns inside its scan-mode hold time (run pointsman_osc-signoff-4)
set eco_repair_design    1
set eco_port_hold_cell   sg13g2_buf_4
set eco_reset_delay_cell sg13g2_dlygate4sd3_1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
