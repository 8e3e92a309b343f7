# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
create_clock -name evt_clk_n -period 10000 [get_ports evt_clk_n]
create_clock -name evt_clk_s -period 10000 [get_ports evt_clk_s]
create_clock -name out_clk -period 10000 [get_ports out_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan enable high, which holds every regional gate open through its SE pin
set_case_analysis 1 [get_ports scan_en]

# the partition's 4850 ps less the 400 ps route from the west edge to a partition pin
set scan_delay 4450

source [file join [file dirname [info script]] flx_top.common.sdc]
