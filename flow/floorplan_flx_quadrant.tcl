set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# banks by query, the first two in the left column
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "floorplan: expected four fakeram_256x64 banks, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# outline from the mapped cell area, scan flops included; placement_growth covers
# repair_design and timing repair up to detailed placement
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set macro_area [expr {4 * $bank_width * $bank_height}]
# taps and end caps come to about 1.5% of the cell area at this row length
set tap_area [expr {0.015 * $cell_area}]
set core_area [expr {($cell_area * $placement_growth + $tap_area) / $target_utilization + $macro_area}]

set column_height [expr {2 * $bank_height + $bank_gap}]
set core_height [expr {max($column_height, sqrt($core_area * $core_aspect))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
# a drop-in speed grade keeps the released outline (fixed_die, in um) whatever its cell area
if {[info exists fixed_die]} {
  set core_width [expr {round(([lindex $fixed_die 0] - 2 * $core_margin) / $site_width) * $site_width}]
  set core_height [expr {round(([lindex $fixed_die 1] - 2 * $core_margin) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %.1f um2 of cells, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] \
    [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# bank columns at the outer (north-west) corner, pins facing the pipeline strip between them;
# bank origins sit on the M4 pitch so that every bank pin is on a track
set core_top [expr {$core_margin + $core_height}]
set left_x $core_margin
set right_x [snap [expr {$left_x + $bank_width + $pipeline_strip}] $site_width]
set upper_y [snap_down [expr {$core_top - $bank_height}] 0.048]
set lower_y [snap_down [expr {$upper_y - $bank_gap - $bank_height}] 0.048]
set bank_places [list \
  [list $left_x $upper_y] \
  [list $left_x $lower_y] \
  [list $right_x $upper_y] \
  [list $right_x $lower_y]]

foreach bank $banks place $bank_places {
  set orientation [dict get $macro_orientations $bank]
  place_macro -macro_name $bank -location $place -orientation $orientation -exact
  set inst [$block findInst $bank]
  $inst setPlacementStatus FIRM
}

# keep-out halo on every side; the pin side also gets a soft band, kept clear in global
# placement, for the hold buffers that each bank input will need after the clock tree
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach bank $banks {
  set inst [$block findInst $bank]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set band [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $hold_buffer_band}] $y1]
  } else {
    set band [list [expr {$x0 - $macro_halo - $hold_buffer_band}] $y0 [expr {$x0 - $macro_halo}] $y1]
  }
  create_blockage -region $band -soft
}

# pins: events on the outer north edge above the event fifo, everything else on the inner
# east edge, with the event clock and reset at its outer end and core_clk at mid-height
set event_x0 [expr {$right_x + $bank_width + 4.0}]
place_edge_pins [port_names {evt_valid evt_addr* evt_time*}] north $event_x0 [expr {$event_x0 + 16.0}]

set height $die_height
place_edge_pins [port_names {evt_clk evt_rst_n}] east [expr {$height - 3.0}] [expr {$height - 2.0}]
place_edge_pins [port_names {core_rst_n ctl_*}] east [expr {0.70 * $height}] [expr {0.80 * $height}]
place_edge_pins [port_names {res_*}] east [expr {0.53 * $height}] [expr {0.66 * $height}]
place_edge_pins [port_names {core_clk}] east [expr {0.5 * $height - 0.5}] [expr {0.5 * $height + 0.5}]
place_edge_pins [port_names {sts_*}] east [expr {0.16 * $height}] [expr {0.47 * $height}]
place_edge_pins [port_names {scan_*}] east [expr {0.05 * $height}] [expr {0.12 * $height}]
