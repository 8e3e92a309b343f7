source flow/common.tcl
source flow/corners.tcl

# the released top and the parasitics of its own routing
set start_db $::env(START_DB)
read_kit_lefs
define_corners ss ff
foreach corner {ss ff} {
  read_corner_libs $corner
}
read_db $start_db
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_flow_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $start_db].spef
}
report_stage_timing eco1_start

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}
global_route -start_incremental

# netlist edits
set new_cells {}
set new_registers {}
set edited_nets {}
set sweep_roots {}
set register_clocks {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_attach {net inst pin} {
  [[$::block findInst $inst] findITerm $pin] connect $net
  dict set ::edited_nets [$net getName] $net
}

# synthesis maps plain flops, and each takes its scan twin here as at the floorplan
proc eco_register {name kind} {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $kind -> drive flavour
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}

proc eco_gate {name kind} {
  lappend ::new_cells [odb::dbInst_create $::block [$::db findMaster $kind] $name]
}

proc eco_drive {net inst pin} {
  eco_attach [eco_net $net] $inst $pin
}

proc eco_connect {net inst pin} {
  eco_attach [eco_net $net] $inst $pin
}

proc eco_connect_pin {source source_pin inst pin} {
  eco_attach [[[$::block findInst $source] findITerm $source_pin] getNet] $inst $pin
}

# a port feeds the logic through its own buffer
proc eco_connect_port {port inst pin} {
  set net [[$::block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
  }
  eco_attach $net $inst $pin
}

proc eco_disconnect {inst pin} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  set net [$iterm getNet]
  lappend ::sweep_roots $net
  dict set ::edited_nets [$net getName] $net
  $iterm disconnect
}

proc eco_clock {inst pin clock} {
  lappend ::register_clocks [list [$::block findInst $inst] $pin $clock]
}

source $::env(PATCH_TCL)
puts "eco1: [llength $new_cells] cells added by the patch, [llength $new_registers] of them registers"

# gates of the released cones that drive nothing any more; the search stops at registers, macros,
# clock nets and port buffers
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] && [$inst findITerm CLK] eq "NULL"}]
}

proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

set candidates {}
set pending $sweep_roots
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $candidates [$inst getName]] || ![combinational $inst] || [port_buffer $inst]} continue
    dict set candidates [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

set swept {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set edited_nets [$net getName] $net
    }
    odb::dbInst_destroy $inst
    dict unset candidates $name
    lappend swept $name
    set changed 1
  }
}
foreach name [dict keys $edited_nets] {
  set net [dict get $edited_nets $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset edited_nets $name
  }
}
set handle [open $report_dir/eco1_swept.txt w]
puts $handle [join [lsort $swept] \n]
close $handle
puts "eco1: [llength $swept] of the [expr {[llength $swept] + [dict size $candidates]}] cells in the\
  released cones swept"

# new cells start at the centre of the placed cells that they connect to, a few passes deep
proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}}]
}

set spot {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[placed $neighbour]} {
          set box [$neighbour getBBox]
        } elseif {[dict exists $spot [$neighbour getName]]} {
          lassign [dict get $spot [$neighbour getName]] nx ny
          set x [expr {$x + $nx}]
          set y [expr {$y + $ny}]
          incr count
          continue
        } else {
          continue
        }
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      dict set spot [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $new_cells {
  if {[dict exists $spot [$inst getName]]} {
    lassign [dict get $spot [$inst getName]] x y
  } else {
    set x [$core xCenter]
    set y [$core yCenter]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# each new register on the nearest leaf of its own clock's tree, up to the most sinks that any leaf
# of that clock has; a leaf belongs to a clock if buffers and inverters alone lead back to its port
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set leaves {}
set chain_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  set scan_pin [$inst findITerm SI]
  if {$clock_pin eq "NULL" || $scan_pin eq "NULL" || [lsearch -exact $new_registers $inst] >= 0} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [list [clock_root $net] $net [expr {[llength [$net getITerms]] - 1}]]
  }
  if {[$scan_pin getNet] ne "NULL"} {
    lappend chain_flops [list $inst [lindex [dict get $leaves $name] 0]]
  }
}

set most_sinks {}
dict for {name leaf} $leaves {
  lassign $leaf root net sinks
  if {![dict exists $most_sinks $root] || $sinks > [dict get $most_sinks $root]} {
    dict set most_sinks $root $sinks
  }
}
foreach entry $register_clocks {
  lassign $entry inst pin clock
  set here [center $inst]
  set best ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf root net sinks
    if {$root ne $clock || $sinks >= [dict get $most_sinks $clock]} continue
    set driver [[$net getFirstOutput] getInst]
    set gap [distance $here [center $driver]]
    if {$gap < $best_distance} {
      set best $name
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco1: no leaf of $clock for [$inst getName]"
  }
  lassign [dict get $leaves $best] root net sinks
  [$inst findITerm $pin] connect $net
  dict set leaves $best [list $root $net [expr {$sinks + 1}]]
  dict set edited_nets $best $net
  puts "eco1: [$inst getName] on $best"
}

# the new registers join the nearest chain of their clock as one segment, in front of the chain
# flop nearest to them; the segment follows the shortest hop at each step
set remaining $new_registers
set first [lindex $remaining 0]
set clock [lindex [lindex $register_clocks 0] 2]
set best ""
set best_distance 1e18
foreach entry $chain_flops {
  lassign $entry inst root
  if {$root ne $clock} continue
  set gap [distance [center $first] [center $inst]]
  if {$gap < $best_distance} {
    set best $inst
    set best_distance $gap
  }
}
set follower $best
set scan_in_net [[$follower findITerm SI] getNet]
set order {}
set here [center $follower]
while {[llength $remaining]} {
  set next ""
  set next_distance 1e18
  foreach inst $remaining {
    set gap [distance $here [center $inst]]
    if {$gap < $next_distance} {
      set next $inst
      set next_distance $gap
    }
  }
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  set here [center $next]
}
set previous $scan_in_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  dict set edited_nets [$previous getName] $previous
  set previous [[$inst findITerm QN] getNet]
}
[$follower findITerm SI] connect $previous
dict set edited_nets [$previous getName] $previous

# each new register takes the scan enable of its nearest chain flop, four new loads at most to a
# net, since the enable's buffer tree was sized for its own loads
set enable_loads {}
foreach inst $order {
  set here [center $inst]
  set best ""
  set best_distance 1e18
  foreach entry $chain_flops {
    set flop [lindex $entry 0]
    set net [[$flop findITerm SE] getNet]
    if {$net eq "NULL" || ([dict exists $enable_loads [$net getName]] && \
        [dict get $enable_loads [$net getName]] >= 4)} continue
    set gap [distance $here [center $flop]]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  [$inst findITerm SE] connect $best
  dict incr enable_loads [$best getName]
  dict set edited_nets [$best getName] $best
}
puts "eco1: scan enables of the new registers on [dict size $enable_loads] nets"
puts "eco1: [llength $order] registers stitched in front of [$follower getName]"

# the chain's number from the scan port that it ends on, through the buffers of the shift path
proc chain_index {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [[[$iterm getInst] findITerm QN] getNet]
        break
      }
    }
    if {$next eq ""} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          set output [$load findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set next [$output getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      error "eco1: the chain through [$inst getName] ends on no scan port"
    }
    set net $next
  }
  error "eco1: the chain through [$inst getName] does not end"
}

# the stitch report of the released top, with the extended chain's length and first flop
set chain [chain_index $follower]
set released_report [file dirname $start_db]/reports/scan_chains.rpt
set input [open $released_report]
set output [open $report_dir/scan_chains.rpt w]
set first_name [[lindex $order 0] getName]
while {[gets $input line] >= 0} {
  if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(\s+)(\S+)(\s+)(\S+)$} $line -> index s1 clock_name s2 flops s3 first s4 last] && \
      $index == $chain} {
    if {$first eq [$follower getName]} {
      set first $first_name
    }
    set line [format "%-6s %-11s %5d  %-40s %s" $index $clock_name [expr {$flops + [llength $order]}] $first $last]
  } elseif {[regexp {^stitched (\d+) of (\d+) scan flops$} $line -> stitched total]} {
    set line "stitched [expr {$stitched + [llength $order]}] of [expr {$total + [llength $order]}] scan flops"
  }
  puts $output $line
}
close $input
close $output
puts "eco1: chain $chain gains [llength $order] flops"
global_connect

# repair with the released flow's margins, and hold with the partition's margin so that the top
# keeps 5 ps at the fast corner; released cells are neither resized nor removed, and hold buffers,
# which go in front of their loads, may stand in front of released cells too
set eco1_hold_margin 10.0
proc hold_still {cells value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}

report_stage_timing eco1_patched
hold_still $released 1
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin 0
hold_still $released 0
repair_timing -hold -hold_margin $eco1_hold_margin -max_buffer_percent 10 -skip_size_down \
  -skip_pin_swap -skip_gate_cloning

# only new cells move in legalization
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
write_stage 9_eco_placed
if {[info exists ::env(ECO1_STOP_AFTER_PLACE)]} {
  exit
}

# every net on a new, moved or resized cell, and every net whose pins changed, is routed anew
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [lrange [dict get $released $name] 0 1] eq \
      [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set edited_nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $edited_nets {
  if {[$block findNet $name] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco1: $rerouted nets routed anew"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/9_eco_drc.rpt -or_seed 7 -verbose 1
check_antennas -report_file $report_dir/9_eco_antennas.rpt

# written before any extraction, which drops the router's patches
write_stage 9_eco
