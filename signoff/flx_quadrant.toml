include = "signoff/flx_quadrant.limits.toml"
design = "designs/flx_quadrant.json"
patience = 3

[files]
synth = "build/flx_quadrant/1_synth.v"
odb = "build/flx_quadrant/final.odb"
gds = "build/flx_quadrant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flx_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flx_quadrant.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en low"
