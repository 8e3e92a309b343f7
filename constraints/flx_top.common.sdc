# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the frame-buffer macros have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
foreach clock {core_clk cfg_clk evt_clk_n evt_clk_s out_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# events
set north_events [get_ports {q0_evt_* q1_evt_*}]
set south_events [get_ports {q2_evt_* q3_evt_*}]
set_input_delay {*}$outside(evt_clk_n) -max 1100 $north_events
set_input_delay {*}$outside(evt_clk_n) -min 0 $north_events
set_input_delay {*}$outside(evt_clk_s) -max 1100 $south_events
set_input_delay {*}$outside(evt_clk_s) -min 0 $south_events

# frame strobes
set_input_delay {*}$outside(core_clk) -max 470 [get_ports {frame_start frame_end}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports {frame_start frame_end}]

# register access
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$outside(cfg_clk) -max 850 $axil_inputs
set_input_delay {*}$outside(cfg_clk) -min 0 $axil_inputs
set_output_delay {*}$outside(cfg_clk) -max 850 $axil_outputs
set_output_delay {*}$outside(cfg_clk) -min 0 $axil_outputs

# stream
set stream_outputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser}]
set_input_delay {*}$outside(out_clk) -max 1000 [get_ports axis_tready]
set_input_delay {*}$outside(out_clk) -min 0 [get_ports axis_tready]
set_output_delay {*}$outside(out_clk) -max 1000 $stream_outputs
set_output_delay {*}$outside(out_clk) -min 0 $stream_outputs

# scan chains, each on the clock of its own flops
foreach {clock numbers} {
  core_clk  {0 1 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23}
  cfg_clk   {2}
  out_clk   {3}
  evt_clk_n {4 9}
  evt_clk_s {14 19}
} {
  set scan_inputs [get_ports [lmap chain $numbers {format {scan_in[%d]} $chain}]]
  set scan_outputs [get_ports [lmap chain $numbers {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$outside($clock) -max $scan_delay $scan_inputs
  set_input_delay {*}$outside($clock) -min 0 $scan_inputs
  set_output_delay {*}$outside($clock) -max $scan_delay $scan_outputs
  set_output_delay {*}$outside($clock) -min 0 $scan_outputs
}

# reset ports
# Every reset port is asynchronous and synchronized in its own domain. 700 ps, one core period less
# clock skew and setup, lets every first stage of one reset see its release within one core cycle.
set reset_ports [get_ports {core_rst_n cfg_rst_n evt_n_rst_n evt_s_rst_n out_rst_n}]
set reset_stages [get_cells *u_reset_ctrl*stage1*]
set_max_delay 700 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# The event resets also go raw to the partitions, which synchronize them. The top's route takes
# 400 ps of the 700 ps bound and each partition the remaining 300 ps.
set partition_resets [get_pins u_quadrant*/evt_rst_n]
set_max_delay 400 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets

# quadrant enables
# ctl_enable is synchronized into evt_clk inside each partition, with a 2300 ps bound from the
# launching flop. The top's flop and route take 400 ps of it, as for every ctl_* path.
set partition_enables [get_pins u_quadrant*/ctl_enable]
set_max_delay 400 -ignore_clock_latency -to $partition_enables
set_false_path -hold -to $partition_enables

# stream fifo, core_clk to out_clk
# Gray-coded write pointer: 700 ps, below one core period less clock skew and setup, keeps the
# skew between its bits under one period of either clock.
set gray_to_out [get_cells *u_stream_fifo*u_write_pointer_sync*stage1*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $gray_to_out
set_false_path -hold -from [get_clocks core_clk] -to $gray_to_out

# Reset handshake levels (core_request, out_ack): 2300 ps, one out_clk period less skew and setup,
# so the synchronizer sees each change at most one cycle late.
set levels_to_out [get_cells {*u_stream_fifo*u_core_request_sync*stage1* *u_stream_fifo*u_out_ack_sync*stage1*}]
set_max_delay 2300 -ignore_clock_latency -from [get_clocks core_clk] -to $levels_to_out
set_false_path -hold -from [get_clocks core_clk] -to $levels_to_out

# FIFO words are read no earlier than two out_clk edges after their write pointer reaches the first
# stage, so they must settle within two out_clk periods less clock skew and setup (4700 ps).
set stream_words [get_cells *u_stream_fifo*storage*]
set_max_delay 4700 -ignore_clock_latency -from $stream_words -to [get_clocks out_clk]
set_false_path -hold -from $stream_words -to [get_clocks out_clk]

# stream fifo, out_clk to core_clk
# Gray-coded read pointer: 700 ps keeps the skew between its bits under one core period.
set gray_to_core [get_cells *u_stream_fifo*u_read_pointer_sync*stage1*]
set_max_delay 700 -ignore_clock_latency -from [get_clocks out_clk] -to $gray_to_core
set_false_path -hold -from [get_clocks out_clk] -to $gray_to_core

# Reset handshake levels (core_ack, out_request): 700 ps, one core period less skew and setup.
set levels_to_core [get_cells {*u_stream_fifo*u_core_ack_sync*stage1* *u_stream_fifo*u_out_request_sync*stage1*}]
set_max_delay 700 -ignore_clock_latency -from [get_clocks out_clk] -to $levels_to_core
set_false_path -hold -from [get_clocks out_clk] -to $levels_to_core
