source flow/common.tcl

open_stage 2_floorplan.odb

source flow/pdn_$level.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_$net.rpt
}
write_stage 3_pdn
