# slew at every input pin of the clock nets of a final database, by kind of cell, at one corner with
# its extracted parasitics; used for the low-power tree (runs/lowpower_closure.rst)
source flow/common.tcl

set corner $::env(CORNER)
read_kit_lefs
read_kit_libs $corner
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

proc pin_kind {master} {
  foreach {pattern kind} {BUF* buffer INV* buffer HB* buffer ICG* gate SDF* flop DFF* flop fakeram* macro} {
    if {[string match $pattern $master]} { return $kind }
  }
  return other
}

set rows {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "error: no timing pin for $name"
      exit 1
    }
    lappend rows [list [pin_kind [[$inst getMaster] getName]] [get_property $pin slew_max_rise] $name \
      [$net getName]]
  }
}

set limit [expr {[info exists ::env(SLEW_PS)] ? $::env(SLEW_PS) : 50.0}]
foreach kind {buffer gate flop macro other} {
  set pins [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $rows $kind]]
  if {[llength $pins] == 0} continue
  set over 0
  foreach row $pins {
    if {[lindex $row 1] > $limit} { incr over }
  }
  puts [format "%-7s %5d pins, %d over %.0f ps" $kind [llength $pins] $over $limit]
  foreach row [lrange $pins 0 4] {
    lassign $row kind slew name net
    puts [format "        %6.1f ps  %s (net %s)" $slew $name $net]
  }
}
