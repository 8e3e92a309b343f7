# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name evt_clk -period 2500 [get_ports evt_clk]
set_clock_uncertainty -setup 28.23 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks evt_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# the top's nominal 100 ps for quiet scan ports plus its 400 ps route to the west edge
set scan_delay 500

source [file join [file dirname [info script]] flx_quadrant.common.sdc]
