read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(STRUCTURE) w]

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

proc box {rect} {
  return "[microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]"
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_trunk {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"}]
}

# every cell and net below a clock port with its part in the structure. The trunk is what carries the
# trunk's routing rule from the core_clk port, a chain is a run of clock_delay_* buffers ahead of a
# root, and the rest is tree.
proc walk {net clock role {chain 0}} {
  global out seen
  if {[dict exists $seen [$net getName]]} return
  dict set seen [$net getName] 1
  puts $out "net $role $clock [$net getName]"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      lassign [$iterm getAvgXY] found x y
      puts $out "pin $role $clock [$inst getName]/[[$iterm getMTerm] getName] [microns $x] [microns $y] [$net getName]"
      continue
    }
    set output [clock_output $inst]
    if {$output eq "NULL"} continue
    set length 0
    if {[string match ICG* [$master getName]]} {
      set kind gate
      set next [expr {[is_trunk $output] ? "trunk" : "tree"}]
    } elseif {[string match clock_delay_* [$inst getName]]} {
      set kind chain
      set next chain
      set length [expr {$chain + 1}]
    } elseif {$role eq "chain"} {
      set kind root
      set next tree
      set length $chain
    } elseif {$role eq "trunk" && [is_trunk $output]} {
      set kind trunk
      set next trunk
    } else {
      set kind tree
      set next tree
    }
    puts $out "cell $kind $clock [$inst getName] [box [$inst getBBox]] [$output getName] $length"
    walk $output $clock $next [expr {$next eq "chain" ? $length : 0}]
  }
}

puts $out "design [$block getName] $::env(DATABASE)"
puts $out "die [box [$block getDieArea]]"

set seen {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set clock [$bterm getName]
  lassign [$bterm getFirstPinLocation] found x y
  puts $out "port $clock [microns $x] [microns $y]"
  walk $net $clock [expr {$clock eq "core_clk" ? "trunk" : "tree"}]
}

# hard blocks: the partitions and the SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  puts $out "block [$inst getName] [[$inst getMaster] getName] [box [$inst getBBox]]"
}

# the enable flop of each gate, through the inverter that the scan flop's QN needs
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set source [$driver getInst]
    puts $out "enable [$inst getName] [$source getName] [box [$source getBBox]]"
    if {![string match INV* [[$source getMaster] getName]]} break
    set driver [[[$source findITerm A] getNet] getFirstOutput]
  }
}

# routed wires of every clock net
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $out "wire [$net getName] [[$path_shape cget -layer] getName] [box $shape]"
    }
  }
}
close $out
