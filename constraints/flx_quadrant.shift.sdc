# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name evt_clk -period 10000 [get_ports evt_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan enable high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# the 9700 ps left after uncertainty, split evenly between the outside and the partition
set scan_delay 4850

source [file join [file dirname [info script]] flx_quadrant.common.sdc]
