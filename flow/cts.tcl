source flow/common.tcl
source flow/corners.tcl

open_corner_stage 5_place.odb 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

source flow/cts_$level.tcl
detailed_placement

# port budgets count from the built tree from here on
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage_timing 6_cts_tree

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
improve_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_utilization 6_cts
report_stage_timing 6_cts
report_clock_skew -digits 1 > $report_dir/6_cts_skew.rpt
report_worst_paths 6_cts
report_vt_mix 6_cts
write_stage 6_cts
