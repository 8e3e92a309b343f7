include = ["signoff/flx_top.limits.toml", "signoff/flx_top.power.toml", "signoff/flx_top.common.toml"]
design = "designs/flx_top_eco1.json"

[files]
synth = "build/flx_top_eco1/1_synth.v"
odb = "build/flx_top_eco1/final.odb"
gds = "build/flx_top_eco1/final.gds"

[[extra_bench]]
top = "flx_tb"
files = ["build/flx_top_eco1/src/tb/flx_stream_checker.sv", "build/flx_top_eco1/src/tb/flx_axil_checker.sv", "build/flx_top_eco1/src/tb/flx_tb.sv"]
plusargs = ["+test=reset_sweep", "+test=reset_start +seed=14 +verilator+rand+reset+2 +verilator+seed+14"]
timescale = "1ns/1ps"

# the released top, changed by the patch's cones only
[frozen]
start = "build/flx_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
