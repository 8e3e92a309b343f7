set level $::env(LEVEL)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)

suppress_message STA 1212

# slow views
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit_dir/lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
if {$level eq "flx_top"} {
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty build/flx_quadrant/views/flx_quadrant_ss.lib
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(ODB) holds [$block getName], not $level"
}

# the folders of a sign-off run's output, so that the flat run reads either
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/layout $out_dir/parasitics

# taps and other cells without signal pins have no timing view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v

# ASAP7 has one set of layer RC, so both corners get the same file
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
puts "wrote $out_dir/layout/final.v and $out_dir/parasitics/{SS,FF}.spef"
