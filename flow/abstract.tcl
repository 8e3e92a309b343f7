source flow/common.tcl

set corner $::env(CORNER)
set view_db $::env(VIEW_DB)
set view_dir $build_dir/views
file mkdir $view_dir

read_kit_lefs
read_kit_libs $corner
read_db $build_dir/$view_db

# the views come from the SDC without its driving cells, because write_timing_model would count
# the clock port's driver into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}
if {$view_db eq "final.odb"} {
  set ::clock_tree_built 1
  read_constraints
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/flx_quadrant_$corner.spef
  read_spef $view_dir/flx_quadrant_$corner.spef
} else {
  read_constraints
  estimate_parasitics -placement
}

write_timing_model -library_name flx_quadrant_$corner -cell_name flx_quadrant \
  $view_dir/flx_quadrant_$corner.lib.tmp
file rename -force $view_dir/flx_quadrant_$corner.lib.tmp $view_dir/flx_quadrant_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/flx_quadrant.lef
}
