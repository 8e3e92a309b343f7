include = ["signoff/flx_top.limits.toml", "signoff/flx_top.power.toml", "signoff/flx_top.common.toml",
  "signoff/flx_top_eco1.frozen.toml"]
design = "designs/flx_top_eco1.json"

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
synth = "build/flx_top_eco1/1_synth.v"
odb = "build/flx_top_eco1/final.odb"
gds = "build/flx_top_eco1/final.gds"

[[extra_bench]]
top = "flx_tb"
files = ["build/flx_top_eco1/src/tb/flx_stream_checker.sv", "build/flx_top_eco1/src/tb/flx_axil_checker.sv", "build/flx_top_eco1/src/tb/flx_tb.sv"]
plusargs = ["+test=reset_sweep", "+test=reset_start +seed=14 +verilator+rand+reset+2 +verilator+seed+14"]
timescale = "1ns/1ps"

# bounds of the change, from the patch's cone as measured (runs/eco1.rst): 587 patch cells and up
# to 10% more in repair buffers, 177 swept cells of the released cones with 10% to spare, no
# released cell moved or resized, 969 nets routed anew and up to 40% more that the router moves
# as neighbours
[[goal]]
figure = "cells_added"
max = 646

[[goal]]
figure = "cells_removed"
max = 195

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1390

# the top keeps 5 ps of hold at every corner (2.3 ps at FF in release 1.0)
[[goal]]
figure = "hold_slack_ns"
min = 0.005
