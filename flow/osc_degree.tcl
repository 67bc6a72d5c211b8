# Degree partition settings

# floorplan
set utilization 0.62
set die_aspect  1.84
set core_margin {4.80 3.78}

# macros: name, orientation and the space below, from the south edge up
set sram_column {
  u_rx_ram0 MX   0.0
  u_rx_ram1 R0 120.0
  u_tx_ram  MX  10.0
}
set row_cut_x 0.0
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

# scan
set scan_exclude {}

# power grid
set routing_layers Metal2-Metal5
set grid {
  rail_width   0.44
  metal4_width 1.84   metal4_pitch 72.96  metal4_offset 18.0
  metal5_width 2.00   metal5_pitch 37.80  metal5_offset 9.45
  top1_width   2.00
}
set supply_pin_layer TopMetal1

# placement
set read_register_rows 4
set buffer_chain_limit 12
set place_density 0.70
