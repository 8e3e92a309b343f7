set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set partition_dir $::env(FLAT_PARTITION)
set report_dir $::env(FLAT_REPORTS)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $report_dir
set started [clock seconds]

sta::set_thread_count 1
suppress_msg 1212

# cell views of the corner, and the macros' typical views
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit_dir/lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# both netlists, with the partition as a module: no Liberty view of it is read
read_verilog $top_dir/layout/final.v
read_verilog $partition_dir/layout/final.v
link_design flx_top

set partitions {
  u_quadrant0 {evt_clk_n evt_n_rst_n}
  u_quadrant1 {evt_clk_n evt_n_rst_n}
  u_quadrant2 {evt_clk_s evt_s_rst_n}
  u_quadrant3 {evt_clk_s evt_s_rst_n}
}
foreach instance [dict keys $partitions] {
  set cell [get_cells $instance]
  if {![get_property $cell is_hierarchical]} {
    error "$instance is a leaf cell ([get_property $cell ref_name]), not the partition's netlist"
  }
  if {![llength [get_cells -quiet $instance/*]]} {
    error "$instance is linked to an empty module"
  }
}

# the path divider is taken from each file, as an extractor may write another than '/'
proc read_parasitics {file args} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "\*D_NET*" $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Every file is read before the first timing query. A net that crosses a partition pin is joined
# from the top's file and the partition's only then, and a driver keeps the network it was first
# timed with.
read_parasitics $top_dir/parasitics/$corner.spef
foreach instance [dict keys $partitions] {
  read_parasitics $partition_dir/parasitics/$corner.spef -path $instance
}

# Constraints after the parasitics, so that the port loads are timed with them. The mean clock
# arrival that sets each port budget counts the partitions' registers here, which the top's own
# sign-off does not see.
if {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"} {
  set ::clock_tree_built 1
} else {
  set ::clock_tree_built 0
}
read_sdc constraints/flx_top.$mode.sdc

# the top's SDC derates only its own macros
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

proc cells_of {patterns} {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} {
    error "no cell matches $patterns"
  }
  return $cells
}

# The partition's own crossings, as its SDC bounds them, on the top's clock of each copy. The
# top's bounds to the pins evt_rst_n and ctl_enable end at hierarchical pins, which are no
# endpoints here, so the whole path takes the sum: 700 ps from the reset port to both first
# stages, and 2300 ps from the top's enable flop to the enable synchronizer.
proc constrain_partition {instance event_clock event_reset} {
  set stages [cells_of [list $instance/*u_event_fifo*u_evt_reset*stage1* \
    $instance/*u_event_fifo*u_evt_in_core_reset*stage1*]]
  set_max_delay 700 -ignore_clock_latency -from [get_ports $event_reset] -to $stages
  set_false_path -hold -from [get_ports $event_reset] -to $stages

  set gray_to_core [cells_of [list $instance/*u_event_fifo*u_write_pointer_sync*stage1* \
    $instance/*u_event_fifo*u_drop_sync*stage1*]]
  set_max_delay 700 -ignore_clock_latency -from [get_clocks $event_clock] -to $gray_to_core
  set_false_path -hold -from [get_clocks $event_clock] -to $gray_to_core

  set event_words [cells_of $instance/*u_event_fifo*storage*]
  set_max_delay 1600 -ignore_clock_latency -from $event_words -to [get_clocks core_clk]
  set_false_path -hold -from $event_words -to [get_clocks core_clk]

  set gray_to_event [cells_of $instance/*u_event_fifo*u_read_pointer_sync*stage1*]
  set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $gray_to_event
  set_false_path -hold -from [get_clocks core_clk] -to $gray_to_event

  set levels_to_event [cells_of [list $instance/*u_event_fifo*u_enable_sync*stage1* \
    $instance/*u_event_fifo*u_read_in_evt_reset*stage1*]]
  set_max_delay 2300 -ignore_clock_latency -from [get_clocks core_clk] -to $levels_to_event
  set_false_path -hold -from [get_clocks core_clk] -to $levels_to_event
}

dict for {instance clocking} $partitions {
  constrain_partition $instance {*}$clocking
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc name_of {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

proc path_rows {path_ends limit} {
  set rows {}
  foreach path_end [lrange $path_ends 0 [expr {$limit - 1}]] {
    lappend rows [format "%9s  %-10s %-10s %-58s %s" [ps [$path_end slack]] \
      [name_of [get_property $path_end startpoint_clock]] \
      [name_of [get_property $path_end endpoint_clock]] \
      [name_of [get_property $path_end startpoint]] [name_of [get_property $path_end endpoint]]]
  }
  return $rows
}

set report [open $report_dir/timing.rpt w]
puts $report "flat timing of flx_top, mode $mode, corner $corner, clocks\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report "top: $top_dir\npartition: $partition_dir\n"

# worst slack and failing endpoints by path group
puts $report [format "%-14s %10s %8s %10s %8s" group setup_ps failing hold_ps failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [list $group]
  foreach side {max min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count 1]
    if {![llength $worst]} {
      lappend row - -
      continue
    }
    set slack [$worst slack]
    set failing [llength [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    lappend row [ps $slack] $failing
  }
  puts $report [format "%-14s %10s %8s %10s %8s" {*}$row]
}
set setup_wns [ps [sta::worst_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts $report [format "%-14s %10s %8s %10s %8s\n" all $setup_wns $setup_failing $hold_wns $hold_failing]

# paths across the partition boundary
set partition_inputs [get_pins -filter "direction == input" u_quadrant*/*]
set partition_outputs [get_pins -filter "direction == output" u_quadrant*/*]
set header [format "%9s  %-10s %-10s %-58s %s" slack_ps launch capture startpoint endpoint]
foreach {title pins} [list "into the partitions" $partition_inputs "out of the partitions" \
    $partition_outputs] {
  foreach {side label} {max setup min hold} {
    puts $report "$label, $title"
    puts $report $header
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $report "  no path"
    }
    puts $report [join [path_rows $ends 20] \n]
    puts $report ""
  }
}

# crossings between unrelated clocks that are timed as if synchronous: each lacks an exception
set related {core_clk cfg_clk}
set uncovered 0
set uncovered_rows {}
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture || ($launch in $related && $capture in $related)} {
      continue
    }
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay max -group_path_count 100000 -endpoint_path_count 10] {
      if {![$path_end is_path_delay]} {
        incr uncovered
        lappend uncovered_rows $path_end
      }
    }
  }
}
puts $report "crossings between unrelated clocks without an exception: $uncovered"
if {$uncovered} {
  puts $report $header
  puts $report [join [path_rows $uncovered_rows 20] \n]
}
puts $report ""

# Drivers without parasitics. A driver with no load has no net to extract (an unused port bit or
# macro output) and is left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set pin [sta::get_port_pin $port]
  }
  set loaded 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set loaded 1
      }
    }
    $edges finish
  }
  if {$loaded} {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unloaded_total]} {
  error "report_parasitic_annotation gave no count:\n$annotation"
}
puts $report "drivers without parasitics: [llength $unannotated] with loads, $unloaded_total in all"
puts $report [join [lmap name [lrange $unannotated 0 49] {format "  %s" $name}] \n]
puts $report ""

close $report

# full paths, the worst of each group, then the same across the boundary each way
set file $report_dir/timing.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $file
foreach pins [list $partition_inputs $partition_outputs] {
  report_checks -through $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 -group_path_count 1 -sort_by_slack >> $file
}
check_setup -verbose > $report_dir/check_setup.rpt

set seconds [expr {[clock seconds] - $started}]
set result [open $report_dir/result.txt w]
puts $result "mode $mode"
puts $result "corner $corner"
puts $result "setup_wns_ps $setup_wns"
puts $result "hold_wns_ps $hold_wns"
puts $result "setup_failing $setup_failing"
puts $result "hold_failing $hold_failing"
puts $result "unannotated [llength $unannotated]"
puts $result "uncovered_crossings $uncovered"
puts $result "seconds $seconds"
puts $result "finished 1"
close $result
puts "flat timing $mode $corner: setup $setup_wns ps, hold $hold_wns ps, $seconds s"
