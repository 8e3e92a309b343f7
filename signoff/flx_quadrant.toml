include = ["signoff/flx_quadrant.limits.toml", "signoff/flx_quadrant.common.toml"]
design = "designs/flx_quadrant.json"
patience = 3

# the layout's folder; -D build=FOLDER judges another copy of it
[vars]
build = "build/flx_quadrant"

[files]
synth = "build/flx_quadrant/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flx_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flx_quadrant.shift.sdc"]

# control from top flops: 0.40 ns of top flop and route, 0.08 ns of skew between the flop windows
[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.48]

# core reset from the top's reset register, as control
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.48]

# partition bench: sts_idle cycle by cycle, counters, conversion and flux at the ports
[[extra_bench]]
top = "flx_quadrant_tb"
files = ["tb/flx_quadrant_tb.sv"]
plusargs = ["+test=idle", "+test=convert"]

# the partition's committed views, refreshed by make views-commit
[[rebuilt]]
committed = "views/flx_quadrant.lef"
built = "$build/views/flx_quadrant.lef"

[[rebuilt]]
committed = "views/flx_quadrant_*.lib"
built = "$build/views/flx_quadrant_*.lib"
