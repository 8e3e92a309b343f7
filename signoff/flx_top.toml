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

# register-access inputs that no register reads
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words on 4-byte boundaries, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no writable register has a bit above 15, so the upper half of the write data and its strobes are not stored"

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
