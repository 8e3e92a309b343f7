# Release 1.2, the 1.2 GHz speed grade: core_clk at 833 ps, evt_clk as released
# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name evt_clk -period 2500 [get_ports evt_clk]
set_clock_uncertainty -setup 28.23 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks evt_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# the top's nominal 100 ps for quiet scan ports plus its 400 ps route to the west edge
set scan_delay 500

source [file join [file dirname [info script]] flx_quadrant.common.sdc]

# control and reset from top flops at 833 ps: 340 ps of top flop and route and 80 ps of skew, in place
# of the released 400 and 80 ps, so that the reset's fan-out keeps 385 ps inside
set_input_delay {*}$core_outside -max 420 [get_ports {ctl_* core_rst_n}]

# FIFO words at 833 ps: two core periods less the skew limit and setup uncertainty is 1538 ps, so
# 1500 ps replaces the released 1600 ps on the same paths
set_max_delay 1500 -ignore_clock_latency -from $event_words -to [get_clocks core_clk]
