set block [ord::get_db_block]

# scan flops reached from each clock port, through buffers, inverters and clock gates
proc clock_domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# a synchronizer's first stage must never end a chain
proc is_sync_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {(^|\.)stage1(\[\d+\])?_reg$} $name]
}

# serpentine order over strips of 5.4 um, so that neighbours in a chain are neighbours on the die
proc serpentine {flops} {
  set strip [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the RTL ties each scan_out low, through a buffer or straight from a tie cell; a buffer is
# kept and fed from the chain's last flop, a tie cell is replaced by a new buffer
proc connect_scan_out {port net last_flop} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set old_net NULL
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne "NULL"} {
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan: $port is driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    # no brackets in a name made here: odb keeps them unescaped, and the parasitics of the
    # buffer's nets were then not matched to its pins
    regexp {\[(\d+)\]} $port -> index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
  }
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]
set all_flops 0
foreach {clock chains} $scan_chains {
  set flops [serpentine [clock_domain_flops $clock]]
  set count [llength $flops]

  # a clock with no flops at this level leaves its chains empty and their scan_out tied low
  if {$count == 0} {
    foreach chain $chains {
      puts $report [format "%-6s %-10s %6d  %-40s %s" $chain $clock 0 - -]
    }
    continue
  }
  set chain_count [llength $chains]
  set start 0
  foreach chain $chains {
    set size [expr {($count - $start) / $chain_count}]
    incr chain_count -1
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    if {[is_sync_first_stage [lindex $members end]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_sync_first_stage [lindex $members $index]]} break
      }
      if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set last [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $last]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    connect_scan_out "scan_out\[$chain\]" $previous [lindex $members end]

    puts $report [format "%-6s %-10s %6d  %-40s %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr all_flops [llength $members]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $report "stitched $all_flops of $scan_flops scan flops"
close $report
if {$all_flops != $scan_flops} {
  error "scan: [expr {$scan_flops - $all_flops}] scan flops are reached from no clock port in scan_chains"
}
puts "scan stitch: $all_flops flops in [expr {[llength $scan_chains] / 2}] clock domains"
