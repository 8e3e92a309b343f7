set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set partition_dir $::env(FLAT_PARTITION)
# the SDC files of this mode in each level's own sign-off configuration
set top_sdc $::env(FLAT_TOP_SDC)
set partition_sdc $::env(FLAT_PARTITION_SDC)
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
foreach file $top_sdc {
  read_sdc $file
}

# What an SDC sets, read without a design: each file is sourced in an interpreter of its own whose
# object queries return {kind patterns} and whose constraint commands append a record. A command
# that is neither recorded nor listed as ignored stops the session, so that a constraint added to a
# level's SDC cannot be left out here unseen.
proc sdc_records {files} {
  set child [interp create]
  $child eval {
    set ::records {}
    rename source ::tcl_source
    proc source {file} {
      # the sign-off's mean-arrival helper needs a design; at_mean_arrival stands in for it
      if {$file eq "/opt/signoff/sdc.tcl"} {
        return
      }
      uplevel #0 [list ::tcl_source $file]
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    foreach {command kind} {get_ports ports get_cells cells get_pins pins get_clocks clocks
        get_lib_cells lib_cells} {
      proc $command {args} [format {
        return [list %s [concat {*}[lsearch -all -inline -not -glob $args -*]]]
      } $kind]
    }
    foreach command {all_inputs all_outputs all_clocks} {
      proc $command {} [list return [list $command {}]]
    }
    foreach command {set_driving_cell set_load set_input_delay set_output_delay
        set_clock_uncertainty set_case_analysis} {
      proc $command {args} {}
    }
    proc option {arguments name} {
      set index [lsearch -exact $arguments $name]
      if {$index < 0} {
        return {}
      }
      return [lindex $arguments [expr {$index + 1}]]
    }
    proc create_clock {args} {
      lappend ::records [list clock [option $args -name] [option $args -period]]
    }
    proc set_max_delay {args} {
      set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
      lappend ::records [list max_delay $value [option $args -from] [option $args -to] \
        [expr {"-ignore_clock_latency" in $args}]]
    }
    proc set_false_path {args} {
      set side [expr {"-hold" in $args ? "hold" : ("-setup" in $args ? "setup" : "both")}]
      lappend ::records [list false_path $side [option $args -from] [option $args -to]]
    }
    proc set_timing_derate {args} {
      set early [expr {"-early" in $args ? "early" : "late"}]
      set type [expr {"-cell_delay" in $args ? "cell" : "net"}]
      set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
      set object {}
      foreach argument $args {
        if {[llength $argument] == 2 && [lindex $argument 0] in {lib_cells cells pins ports clocks}} {
          set object $argument
        }
      }
      lappend ::records [list derate $early $type $value $object]
    }
  }
  foreach file $files {
    $child eval [list source $file]
  }
  set records [$child eval {set ::records}]
  interp delete $child
  return $records
}

set top_records [sdc_records $top_sdc]
set partition_records [sdc_records $partition_sdc]

proc clock_periods {records} {
  set periods {}
  foreach record $records {
    if {[lindex $record 0] eq "clock"} {
      dict set periods [lindex $record 1] [lindex $record 2]
    }
  }
  return $periods
}

# The partition must have been constrained at the clocks that the top gives it: its core clock is
# the top's, and its event clock is the copy's event clock.
set top_periods [clock_periods $top_records]
set partition_periods [clock_periods $partition_records]
foreach {partition_clock top_clocks} {core_clk core_clk evt_clk {evt_clk_n evt_clk_s}} {
  foreach top_clock $top_clocks {
    if {![dict exists $partition_periods $partition_clock] || ![dict exists $top_periods $top_clock]} {
      error "clock periods: $partition_clock or $top_clock is not created in the constraints"
    }
    set inner [dict get $partition_periods $partition_clock]
    set outer [dict get $top_periods $top_clock]
    if {$inner != $outer} {
      error "clock periods differ: partition $partition_clock $inner ps, top $top_clock $outer ps"
    }
  }
}

# the partition's global derates must equal the top's, since only the top's are read
proc global_derates {records} {
  set derates {}
  foreach record $records {
    lassign $record kind early type value object
    if {$kind eq "derate" && $object eq {}} {
      dict set derates "$early $type" $value
    }
  }
  return $derates
}
if {[global_derates $top_records] ne [global_derates $partition_records]} {
  error "derates differ: top [global_derates $top_records], partition [global_derates $partition_records]"
}

proc cells_of {patterns} {
  set cells [get_cells -quiet $patterns]
  if {![llength $cells]} {
    error "no cell matches $patterns"
  }
  return $cells
}

# the top's bounds that end at a partition pin, which the flat netlist drops (warning 1551)
proc top_pin_bound {records instance pin} {
  set found {}
  foreach record $records {
    lassign $record kind value from to
    if {$kind ne "max_delay" || $from ne {} || [lindex $to 0] ne "pins"} {
      continue
    }
    foreach pattern [lindex $to 1] {
      if {[string match $pattern $instance/$pin]} {
        set found $value
      }
    }
  }
  if {$found eq {}} {
    error "the top's constraints bound no path to $instance/$pin"
  }
  return $found
}

# A partition object on one copy: its cells below the instance, its event clock as the copy's, and
# its raw reset port as the top port that drives the pin, with the top's bound to the pin added.
proc flat_object {object instance event_clock event_reset top_records} {
  lassign $object kind patterns
  switch -- $kind {
    cells {
      return [list [cells_of [lmap pattern $patterns {string cat $instance/ $pattern}]] 0]
    }
    clocks {
      set names [lmap name $patterns {
        switch -- $name {
          core_clk {string cat core_clk}
          evt_clk {string cat $event_clock}
          default {error "partition clock $name has no clock at the top"}
        }
      }]
      return [list [get_clocks $names] 0]
    }
    ports {
      if {$patterns ne "evt_rst_n"} {
        error "partition ports $patterns have no top port in the flat session"
      }
      return [list [get_ports $event_reset] [top_pin_bound $top_records $instance evt_rst_n]]
    }
    default {
      error "a partition bound on $kind $patterns cannot be restated in the flat session"
    }
  }
}

# The partition's own crossings, as its SDC bounds them, on the top's clock of each copy. A later
# bound on the same start and end replaces an earlier one, as in a session of the partition alone.
proc partition_bounds {records} {
  set bounds {}
  foreach record $records {
    lassign $record kind
    if {$kind eq "max_delay"} {
      lassign $record kind value from to ignore_latency
      dict set bounds [list max_delay $from $to] [list $value $ignore_latency]
    } elseif {$kind eq "false_path"} {
      lassign $record kind side from to
      dict set bounds [list false_path $from $to] $side
    } elseif {$kind ne "derate" && $kind ne "clock"} {
      error "unknown record $record"
    }
  }
  return $bounds
}

set bounds [partition_bounds $partition_records]
set bound_rows {}
dict for {instance clocking} $partitions {
  lassign $clocking event_clock event_reset
  dict for {key setting} $bounds {
    lassign $key kind from to
    if {$from eq {} || $to eq {}} {
      error "a partition bound without -from or -to: $key"
    }
    lassign [flat_object $from $instance $event_clock $event_reset $top_records] from_objects from_extra
    lassign [flat_object $to $instance $event_clock $event_reset $top_records] to_objects to_extra
    if {$kind eq "max_delay"} {
      lassign $setting value ignore_latency
      set value [expr {$value + $from_extra + $to_extra}]
      set flags [expr {$ignore_latency ? "-ignore_clock_latency" : ""}]
      set_max_delay $value {*}$flags -from $from_objects -to $to_objects
      if {$instance eq "u_quadrant0"} {
        lappend bound_rows [format "  %7s ps  from %s to %s" $value [lrange $from 0 1] [lrange $to 0 1]]
      }
    } else {
      set side [expr {$setting eq "both" ? {} : "-$setting"}]
      set_false_path {*}$side -from $from_objects -to $to_objects
    }
  }
}

# the partition's own derates on macros, which the top's SDC does not name
foreach record $partition_records {
  lassign $record kind early type value object
  if {$kind eq "derate" && $object ne {}} {
    if {[lindex $object 0] ne "lib_cells"} {
      error "a partition derate on [lindex $object 0] cannot be restated in the flat session"
    }
    set_timing_derate -$early -${type}_delay $value [get_lib_cells [lindex $object 1]]
  }
}

# the periods that the session timed with
set timed_periods {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  lappend timed_periods "$clock=[format %.1f [get_property [get_clocks $clock] period]]"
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
puts $report "top: $top_dir\npartition: $partition_dir"
puts $report "top constraints: $top_sdc\npartition constraints: $partition_sdc"
puts $report "clock periods (ps): $timed_periods"
puts $report "partition crossing bounds on each copy (as on u_quadrant0):\n[join $bound_rows \n]\n"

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
puts $result "top_sdc $top_sdc"
puts $result "partition_sdc $partition_sdc"
puts $result "periods_ps $timed_periods"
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
