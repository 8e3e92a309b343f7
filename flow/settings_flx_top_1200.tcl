# Release 1.2, the 1.2 GHz speed grade: read after settings_flx_top.tcl, changing only what the
# grade needs; the outline follows the partition's LEF, which the grade keeps

# clock tree: gate-enable flops locked beside their gates
set lock_gate_enables 1
