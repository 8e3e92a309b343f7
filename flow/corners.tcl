# from the clock tree on, stages run at the slow and the fast corner, so that hold is repaired
# where it is worst
proc read_corner_libs {corner} {
  global kit_dir platform_dir level corner_names partition_dir
  set tag [dict get $corner_names $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $kit_dir/lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  if {$level eq "flx_top"} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $partition_dir/views/flx_quadrant_$corner.lib
  }
}

# the SDC measures its port budgets from the tree once it is built
proc open_corner_stage {odb tree_built} {
  global build_dir
  read_kit_lefs
  define_corners ss ff
  foreach corner {ss ff} {
    read_corner_libs $corner
  }
  read_db $build_dir/$odb
  set ::clock_tree_built $tree_built
  read_constraints
  free_scan_enable
  set_flow_dont_use

  # the kit's hold buffers are delay cells that the platform's *xp* pattern bars
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

  # the kit estimates clock wires at 51 ohm/um, for thin layers; the trees are routed on M5 and up
  set_wire_rc -clock -layer M5
}

# The flow leaves scan_en free and untimed, so that it is buffered and the shift paths between flops
# get hold repair. Sign-off's modes hold it by case analysis.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# each macro clock pin on a buffer of its own beside the pin, driven from the parent of the nearest
# leaf, so that it sees as many stages as the flops; on a leaf it loads like a cluster and arrived
# 30 to 40 ps late, and one level up it slowed every leaf below
proc hang_macro_clock_pins {pins} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set index 0
  foreach pair $pins {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
      if {![string match "clknet_leaf_*_$root" [$net getName]]} continue
      set driver [[$net getFirstOutput] getInst]
      set box [$driver getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x > [$core xCenter] ? $x - 2000 : $x + 2000}] $y
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName]/clk on [$buffer getName], from [$parent getName]"
    incr index
  }
}

# the extractor's result reaches the timer only through a SPEF read back, at each corner; the
# kit has one set of RC rules
proc extract_routed {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

source flow/layout_$level.tcl
# a speed grade's settings again, since the layout settings above set some of the same values
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# slew, capacitance and fanout against the Liberty limits
proc report_electrical {stage} {
  global report_dir
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $report_dir/${stage}_electrical.rpt
  puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
    capacitance and [sta::max_fanout_violation_count] fanout violations"
}
