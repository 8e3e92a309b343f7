source flow/common.tcl

read_kit_lefs
read_kit_libs ss
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints
set_flow_dont_use

# synthesis buffers go, repair_design buffers by placement
remove_buffers

source flow/scan_swap.tcl

source flow/floorplan_$level.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

report_utilization 2_floorplan
check_setup -verbose > $report_dir/2_floorplan_check_setup.rpt
write_stage 2_floorplan
