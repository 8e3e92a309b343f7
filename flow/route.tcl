source flow/common.tcl
source flow/corners.tcl

open_corner_stage 7_grt.odb 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route \
  -output_drc $report_dir/8_route_drc.rpt \
  -or_seed 7 \
  -verbose 1

check_antennas -report_file $report_dir/8_route_antennas.rpt

write_stage 8_route

# extraction drops the router's patches, so it follows the write; the repair stage reads its SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
