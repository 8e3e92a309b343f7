# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bank macros have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set evt_outside [at_mean_arrival evt_clk]

# events from the top's event ports
# The top's event ports hold their data for no time after the clock edge at the port, and its event
# tree reaches this pin about 200 ps after that edge (SS), so the partition holds the events 250 ps
# past its own mean arrival, for the top's hold check to pass at its ports.
set event_inputs [get_ports {evt_valid evt_addr[*] evt_time[*]}]
set_input_delay {*}$evt_outside -max 1250 $event_inputs
set_input_delay {*}$evt_outside -min -250 $event_inputs

# control and reset from top flops
set_input_delay {*}$core_outside -max 480 [get_ports {ctl_* core_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {ctl_* core_rst_n}]

# status and result link to top flops
set_output_delay {*}$core_outside -max 480 [get_ports {sts_* res_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {sts_* res_*}]

# scan chains, chain 0 on evt_clk and chains 1 to 4 on core_clk
set_input_delay {*}$evt_outside -max $scan_delay [get_ports {scan_in[0]}]
set_input_delay {*}$evt_outside -min -250 [get_ports {scan_in[0]}]
set_output_delay {*}$evt_outside -max $scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$evt_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_outside -max $scan_delay [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# event reset
# evt_rst_n is a raw asynchronous port, synchronized here into evt_clk and core_clk. Its 700 ps bound
# from the top's port is split into 400 ps of top route and 300 ps from this pin to both first stages.
set event_reset_stages [get_cells {*u_event_fifo*u_evt_reset*stage1* *u_event_fifo*u_evt_in_core_reset*stage1*}]
set_max_delay 300 -ignore_clock_latency -from [get_ports evt_rst_n] -to $event_reset_stages
set_false_path -hold -from [get_ports evt_rst_n] -to $event_reset_stages

# event fifo, evt_clk to core_clk
# Gray-coded write pointer and drop count: 700 ps, below one core period less clock skew and setup,
# keeps the skew between their bits under one period of either clock.
set gray_to_core [get_cells {*u_event_fifo*u_write_pointer_sync*stage1* *u_event_fifo*u_drop_sync*stage1*}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks evt_clk] -to $gray_to_core
set_false_path -hold -from [get_clocks evt_clk] -to $gray_to_core

# FIFO words are read no earlier than two core edges after their write pointer reaches the first
# stage, so they must settle within two core periods less clock skew and setup (1600 ps).
set event_words [get_cells *u_event_fifo*storage*]
set_max_delay 1600 -ignore_clock_latency -from $event_words -to [get_clocks core_clk]
set_false_path -hold -from $event_words -to [get_clocks core_clk]

# event fifo, core_clk to evt_clk
# Gray-coded read pointer: 700 ps keeps the skew between its bits under one core period.
set gray_to_event [get_cells *u_event_fifo*u_read_pointer_sync*stage1*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $gray_to_event
set_false_path -hold -from [get_clocks core_clk] -to $gray_to_event

# Levels into evt_clk (ctl_enable, the read side's reset): 2300 ps, one evt_clk period less skew
# and setup, so the synchronizer sees each change at most one cycle late. The top's flop and route
# count in through the 480 ps input delay of ctl_enable.
set levels_to_event [get_cells {*u_event_fifo*u_enable_sync*stage1* *u_event_fifo*u_read_in_evt_reset*stage1*}]
set_max_delay 2300 -ignore_clock_latency -from [get_clocks core_clk] -to $levels_to_event
set_false_path -hold -from [get_clocks core_clk] -to $levels_to_event
