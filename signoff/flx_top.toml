include = ["signoff/flx_top.limits.toml", "signoff/flx_top.power.toml", "signoff/flx_top.common.toml"]
design = "designs/flx_top.json"

# the partition's hand-off folder; -D partition=FOLDER judges the top against another copy
[vars]
partition = "build/flx_quadrant"

[[mode]]
name = "func"
sdc = ["constraints/flx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flx_top.shift.sdc"]

[files]
synth = "build/flx_top/1_synth.v"
odb = "build/flx_top/final.odb"
gds = "build/flx_top/final.gds"

# reset sweeps across the clock crossings, and every reset at its minimum length from a random start
[[extra_bench]]
top = "flx_tb"
files = ["tb/flx_stream_checker.sv", "tb/flx_axil_checker.sv", "tb/flx_tb.sv"]
plusargs = ["+test=reset_sweep", "+test=reset_start +seed=14 +verilator+rand+reset+2 +verilator+seed+14"]
timescale = "1ns/1ps"
