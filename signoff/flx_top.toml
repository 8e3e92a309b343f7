include = "signoff/flx_top.limits.toml"
design = "designs/flx_top.json"
patience = 4

related_clocks = [["core_clk", "cfg_clk"]]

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
lef = "build/flx_quadrant/views/flx_quadrant.lef"
gds = "build/flx_quadrant/final.gds"
lib = { slow = "build/flx_quadrant/views/flx_quadrant_ss.lib", typical = "build/flx_quadrant/views/flx_quadrant_tt.lib", fast = "build/flx_quadrant/views/flx_quadrant_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"
