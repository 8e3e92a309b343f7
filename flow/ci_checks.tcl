source flow/common.tcl

read_kit_lefs
read_kit_libs ss
read_db $build_dir/4_gpl.odb
set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# constraints that match nothing
utl::teeStringBegin
read_constraints
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $sdc_log]
verdict [expr {[llength $unmatched] == 0}] "constraints" \
  "[llength $unmatched] SDC names match nothing [lrange $unmatched 0 4]"

# unconstrained endpoints, with the scan chains stitched
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set setup_log [utl::teeStringEnd]
# an endpoint that only a set_max_delay from an asynchronous port reaches is bounded, as sign-off counts it
set loose {}
foreach line [split $setup_log "\n"] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  if {[llength [find_timing_paths -to [get_pins $name] -path_delay max]] == 0} {
    lappend loose $name
  }
}
verdict [expr {[llength $loose] == 0}] "endpoints" "[llength $loose] unconstrained endpoints [lrange $loose 0 4]"

# macros: placed and fixed, inside the core, apart from each other, pins on their tracks
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} continue
    set tracks [[$block findTrackGrid $layer] getGridY]
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
    }
  }
}
verdict [expr {[llength $problems] == 0}] "macros" \
  "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 4]"

# supply pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose [$iterm getName]
      }
    }
  }
}
verdict [expr {[llength $loose] == 0}] "supply pins" \
  "[llength $loose] supply pins on no supply net [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -floorplanning} message]
  verdict [expr {$status == 0}] "grid $net" "check_power_grid on the fixed cells and macros"
}

if {$failures} {
  exit 1
}
