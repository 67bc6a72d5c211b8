# Degree partition settings

# floorplan: the outline of release 1.1, which went to chip integration with the hand-off views.
# It was sized at 62.3% and is 917 um wide, so that at the top's 64% the east column is 400 um
# wide for the host output buffer and the switch band below the partitions 469 um high (run
# pointsman_osc-groute-5). The transmit changes for the line rate add about 10,000 um2 of cells
# inside it, within the specification's 62% and its floorplan tolerance.
set die_size {917.28 1598.94}
set core_margin {4.80 3.78}

# macros: name, orientation and the space below, from the south edge up
set sram_column {
  u_rx_ram0 MX   0.0
  u_rx_ram1 R0 120.0
  u_tx_ram  MX  10.0
}
# Rows stop two sites short of the SRAMs, because a rail that touches a macro's Metal1
# obstruction is a short.
set row_cut_x 0.96
set sram_halo 10.0

# pins
set pin_layers {horizontal Metal3 vertical Metal4}
set pin_groups {
  north {rx_data rx_valid tx_data tx_valid tx_ready}
  south {rxq_ txq_ cfg_ bist_ irq clk rst_n test_mode scan_en}
  west  {scan_in}
  east  {scan_out}
}
set side_pin_span 100.0
set port_buffer sg13g2_buf_4

# scan
set scan_exclude {}
set scan_chains 8
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set synchronizer_first_stages {*.meta$_*}

# power grid: TopMetal1 straps 4 um wide, because they carry the top's taps across the
# partition, and at 2 um those beside a tap were over their electromigration limit. Metal4 pairs
# every 36.48 um, so that a Metal1 rail carries its cells' current at most 18 um to a via stack:
# with pairs every 72.96 um, a rail beside the SRAM u_tx_ram brought 45 uA through a VSS pin
# finger of a cell on it, 1.018 times that finger's limit (run osc_degree-signoff-9)
set routing_layers Metal2-Metal5
set grid {
  rail_width   0.44
  metal4_width 1.84   metal4_pitch 36.48  metal4_offset 18.0
  metal5_width 2.00   metal5_pitch 37.80  metal5_offset 9.45
  top1_width   4.00
}
set supply_pin_layer TopMetal1

# wire estimates, in ohms and fF a micron at nominal capacitance, fitted by make wire-fit to the
# extracted routes of run osc_degree-route-10, as for the top
set layer_rc {
  Metal2 {0.45 0.180}
  Metal3 {0.44 0.167}
  Metal4 {0.44 0.137}
  Metal5 {0.44 0.125}
}
set wire_rc {
  signal {2.02 0.166}
  clock  {4.45 0.146}
}

# placement
set read_register_rows 4
set buffer_chain_limit 12
set place_density 0.70

# clock tree and repair
set clock_leaf_size 8
set clock_max_skew 0.10
set sram_clock_lead 0.30
set sram_clock_buffer sg13g2_buf_8
set sram_clock_inverter sg13g2_inv_8
set setup_margin 0.15
set hold_margin 0.10
set sram_hold_margin 0.05

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 above 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_iterations 64
set routed_setup_margin 0.40
set routed_hold_margin 0.05
set eco_setup_margin 0.05
set routed_max_slew 0.60
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
