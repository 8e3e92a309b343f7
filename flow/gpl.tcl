source flow/common.tcl

open_stage 3_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

# chains follow the placement
source flow/scan_stitch.tcl

# repair buffers from timing-driven placement and the new scan_out buffers
global_connect

estimate_parasitics -placement
report_utilization 4_gpl
report_stage_timing 4_gpl
report_worst_paths 4_gpl
write_stage 4_gpl
