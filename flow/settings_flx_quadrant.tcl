# floorplan
set target_utilization 0.56
# repair from the scan netlist to detailed placement added 2% in the first runs; the clock
# tree and hold buffers come later, on top of the 56%
set placement_growth 1.03
set core_aspect 1.0
set core_margin 1.08
set macro_halo 1.0
set hold_buffer_band 1.5
set bank_gap 1.08
set pipeline_strip 18.0
set tap_distance 25

# pins, in the partition's own R0 frame
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  evt_valid north
  evt_addr* north
  evt_time* north
  evt_clk east
  evt_rst_n east
  core_clk east
  core_rst_n east
  ctl_* east
  sts_* east
  res_* east
  scan_* east
}

# macros
set macro_orientations {
  u_bank0.u_ram MY
  u_bank1.u_ram MY
  u_bank2.u_ram R0
  u_bank3.u_ram R0
}

# power
set supply_pin_layer M6

# placement
set place_density 0.62
set setup_margin 0.0

# scan: chain 0 on evt_clk, chains 1 to 4 on core_clk
set scan_chains {
  evt_clk {0}
  core_clk {1 2 3 4}
}

# routing
set min_routing_layer M2
set max_routing_layer M6
set power_only_layers {}
