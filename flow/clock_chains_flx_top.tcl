proc clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lsearch [get_property [get_property $pin clocks] full_name] $clock] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# one more buffer between a root buffer's input and the net that drives it; numbering goes on from
# the chains already built
set chain_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> index]} {
    set chain_index [expr {max($chain_index, $index + 1)}]
  }
}
proc lengthen {root_name} {
  global block chain_index clock_delay_buffer
  set root [$block findInst $root_name]
  set input [$root findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] clock_delay_$chain_index]
  set output [odb::dbNet_create $block clock_delay_${chain_index}_net]
  $output setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr chain_index
}


# the cell that a delay chain starting on a net ends in
proc chain_root {net} {
  set inst [[lindex [$net getITerms] 0] getInst]
  while {[string match clock_delay_* [$inst getName]]} {
    set inst [[lindex [[[$inst findITerm Y] getNet] getITerms] 0] getInst]
  }
  return $inst
}

# the chain's buffers ahead of a root, nearest first
proc chain_buffers {root_name} {
  global block
  set chain {}
  set inst [$block findInst $root_name]
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend chain $inst
  }
  return $chain
}

# each chain with its flops, its target mean arrival and its root: the top's free and gated core
# flops land on the partitions' mean (pin arrival plus the partition's insertion from its pin), the cfg
# flops there too, but no later than the ceiling that keeps their port limit
proc clock_chains {} {
  global block cfg_clock_ceiling
  set partition_pins {}
  foreach quadrant {0 1 2 3} {
    lappend partition_pins [get_pins u_quadrant$quadrant/core_clk]
  }
  set handle [open $::partition_dir/reports/final_insertion.rpt]
  set partition_insertion [dict get [read $handle] core_clk_from_pin]
  close $handle
  set partition_mean [expr {[mean_arrival $partition_pins] + $partition_insertion}]
  set free_pins {}
  set gated_pins {}
  foreach pin [clock_pins core_clk] {
    if {[string match *buffer_clk* [get_full_name [get_nets -of_objects $pin]]]} {
      lappend gated_pins $pin
    } else {
      lappend free_pins $pin
    }
  }
  set cfg_root [chain_root [[$block findBTerm cfg_clk] getNet]]
  return [list core $free_pins $partition_mean clock_top_root \
    gated $gated_pins $partition_mean clock_gate_root \
    cfg [clock_pins cfg_clk] [expr {min($partition_mean, $cfg_clock_ceiling)}] [$cfg_root getName]]
}

# the chain's buffer next to a root taken out again
proc shorten {root_name} {
  global block
  set root [$block findInst $root_name]
  set input [$root findITerm A]
  set buffer [[[$input getNet] getFirstOutput] getInst]
  set upstream [[$buffer findITerm A] getNet]
  set output [$input getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input connect $upstream
}
