# Release 1.2, the 1.2 GHz speed grade: core_clk at 833 ps, cfg_clk at 1666 ps, the rest as released
# clocks
# cfg_clk is edge-aligned with core_clk at half its rate, so the paths between them are ordinary timed paths
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 1666 [get_ports cfg_clk]
create_clock -name evt_clk_n -period 2500 [get_ports evt_clk_n]
create_clock -name evt_clk_s -period 2500 [get_ports evt_clk_s]
create_clock -name out_clk -period 2500 [get_ports out_clk]
set_clock_uncertainty -setup 28.23 [get_clocks core_clk]
set_clock_uncertainty -setup 56.46 [get_clocks cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks {evt_clk_n evt_clk_s out_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan enable low, so the regional gates follow their enable flops
set_case_analysis 0 [get_ports scan_en]

# scan ports are quiet in functional mode, and a nominal 100 ps keeps them timed without binding
# the layout
set scan_delay 100

source [file join [file dirname [info script]] flx_top.common.sdc]
