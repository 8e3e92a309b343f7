source flow/common.tcl
source flow/corners.tcl

open_corner_stage 5_place.odb 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# a buffer at every switching port, those into a partition's pins too
set block [ord::get_db_block]
buffer_ports -inputs -outputs

# at the top a port's buffer starts at its pin, so that an event port's buffer lands in the band
# straight above or below the partition pin that it drives; where a west pin lies beside a
# partition, whose margin has no row, it starts in the nearest row above or below the partition
if {$level eq "flx_top"} {
  set core [$block getCoreArea]
  set margin [expr {round(1.1 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    foreach partition [$block getInsts] {
      if {[[$partition getMaster] getName] ne "flx_quadrant"} continue
      set box [$partition getBBox]
      if {$y + $height > [$box yMin] - $margin && $y < [$box yMax] + $margin &&
          $x < [$box xMax] + $margin && $x > [$box xMin] - $margin - 2 * $margin} {
        set below [expr {[$box yMin] - $margin - $height}]
        set above [expr {[$box yMax] + $margin}]
        set y [expr {abs($y - $below) < abs($y - $above) ? $below : $above}]
      }
    }
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    $inst setLocation $x $y
  }
}
detailed_placement
estimate_parasitics -placement

source flow/cts_$level.tcl
detailed_placement

# gate-enable flops beside their gates, where a level's settings ask for it; the tree builder and
# later legalization moved gates and flops apart by up to 39 um
if {[info exists lock_gate_enables] && $lock_gate_enables} {
  lock_beside_gates
}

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
