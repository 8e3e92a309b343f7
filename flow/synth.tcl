yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# slow corner views, RVT base with LVT allowed; a speed grade may name its own flavours
set map_vts {RVT LVT}
if {[info exists ::env(SYNTH_VTS)] && $::env(SYNTH_VTS) ne ""} {
  set map_vts $::env(SYNTH_VTS)
}
set map_libs {}
foreach vt $map_vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend map_libs {*}[glob $kit_dir/lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
set flop_lib [glob $kit_dir/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib]

# DFFHQx4 has no scan twin, and the weak xp cells and scan flops are left to the flow
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
set stat_args {}
foreach lib [concat $map_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend stat_args -liberty $lib
}

# mapping target: a BUFx2 drives every input, four BUFx2 inputs load every output
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle

# elaboration
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# a hardened block keeps its localparams on the instance, which the netlist readers refuse; the top
# overrides none of them
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# coarse synthesis with the hierarchy kept for the size report
synth -top $level -booth -run :fine
tee -q -o $report_dir/1_synth_modules.rpt stat -top $level
design -save coarse

# cells of each unit: the same mapping, with the hierarchy kept
synth -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:
dfflibmap -liberty $flop_lib {*}$dont_use_args
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD)
opt_clean -purge
tee -q -o $report_dir/1_synth_units.rpt stat {*}$stat_args -hierarchy -top $level
design -load coarse

# flat fine synthesis with fast carry chains and no full-adder cells
flatten
opt_clean -purge
synth -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:
chformal -remove
delete t:\$print
opt -purge

# registers keep their RTL names, with a _reg suffix
yosys rename -wire -suffix _reg t:\$_*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -q -o $report_dir/1_synth_check.rpt check -assert -mapped
tee -q -o $report_dir/1_synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
