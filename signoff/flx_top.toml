include = ["signoff/flx_top.limits.toml", "signoff/flx_top.power.toml"]
design = "designs/flx_top.json"
patience = 4

related_clocks = [["core_clk", "cfg_clk"]]

# the partition's hand-off folder; -D partition=FOLDER judges the top against another copy
[vars]
partition = "build/flx_quadrant"

[files]
synth = "build/flx_top/1_synth.v"
odb = "build/flx_top/final.odb"
gds = "build/flx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flx_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "flx_quadrant"
lef = "$partition/views/flx_quadrant.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/flx_quadrant_ss.lib", typical = "$partition/views/flx_quadrant_tt.lib", fast = "$partition/views/flx_quadrant_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"

# shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "q*_evt_*"
modes = ["shift"]
input_ns = [0.0, 1.10]

[[timing.port]]
name = "axis_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 0.47]

# scan ports: a nominal 0.1 ns in functional mode, 4.45 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.45]
output_ns = [0.0, 4.45]
