source flow/common.tcl

open_stage 4_gpl.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# electrical repair, then legal positions before timing repair
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/5_place_$net.rpt
}

estimate_parasitics -placement
report_utilization 5_place
report_stage_timing 5_place
report_cell_usage -verbose -file $report_dir/5_place_cells.rpt
report_worst_paths 5_place
report_vt_mix 5_place
write_stage 5_place
write_def $build_dir/5_place.def

# routability estimate; the routes are not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $report_dir/5_place_congestion.rpt -verbose
