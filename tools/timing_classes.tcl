# failing and near-failing setup endpoints of one stage's database, grouped by the cause of their
# worst path; used for the speed grade's timing study (runs/grade1200_study.rst)
source flow/common.tcl

set stage $::env(STAGE)
set near [expr {[info exists ::env(NEAR_PS)] ? $::env(NEAR_PS) : 60.0}]
open_stage $stage.odb
estimate_parasitics -placement

proc path_class {start end start_clock end_clock} {
  if {[string match *rst_n* $start] || [string match *domain_rst_n* $start]} { return reset }
  if {[string match u_gate_* $end] || [string match *gate_en_* $end]} { return gate_enable }
  if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
    return "crossing $start_clock to $end_clock"
  }
  if {[string match *u_ram* $start]} { return sram_read }
  if {[string match *g_lane* $end]} { return divider_lane }
  if {[string match *u_converter* $end]} { return converter }
  if {[string match *u_rmw_pipe* $end] || [string match *u_bank*wdata* $end]} { return add_forward }
  if {[string match *u_bank* $end] || [string match *u_valid_array* $end]} { return bank_and_valid }
  if {[string first / $start] < 0 && [string first . $start] < 0 && ![string match *_reg* $start]} {
    return "input port"
  }
  if {[string first / $end] < 0 && ![string match *_reg* $end]} { return "output port" }
  return other
}

set classes {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr {$near * 1.0}] -sort_by_slack]
foreach path_end $paths {
  set path [$path_end path]
  set pins [$path pins]
  set end_pin [lindex $pins 0]
  set start_pin [lindex $pins end]
  catch {set start_pin [[$path start_path] pin]}
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  set start_clock ""
  set end_clock ""
  catch {set start_clock [get_name [[[$path start_path] clk_edge] clock]]}
  catch {set end_clock [get_name [$path_end target_clk]]}
  set stages -1
  foreach pin $pins {
    if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} {
      incr stages
    }
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set class [path_class $start_name $end_name $start_clock $end_clock]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 1e9 0 "" ""]
  }
  lassign [dict get $classes $class] failing near_count worst depth worst_start worst_end
  if {$slack < 0} { incr failing } else { incr near_count }
  if {$slack < $worst} {
    set worst $slack
    set depth $stages
    set worst_start $start_name
    set worst_end $end_name
  }
  dict set classes $class [list $failing $near_count $worst $depth $worst_start $worst_end]
}

set handle [open $report_dir/${stage}_classes.rpt w]
puts $handle [format "%-26s %8s %8s %9s %6s  %s" class failing "<$near" worst_ps stages "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] failing near_count worst depth worst_start worst_end
  puts $handle [format "%-26s %8d %8d %9.1f %6d  %s -> %s" $class $failing $near_count $worst $depth \
    $worst_start $worst_end]
}
close $handle
puts "timing_classes: [llength $paths] endpoints below $near ps"
