# Release 1.2, the 1.2 GHz speed grade: read after settings_flx_top.tcl, changing only what the
# grade needs; the outline follows the partition's LEF, which the grade keeps

# clock tree: gate-enable flops locked beside their gates
set lock_gate_enables 1

# repair: 5 ps of hold at FF must survive sign-off's extraction, where release 1.0 ended at 2.3 ps
# with margins of 5 and 3 ps; the cfg flops' early clock (up to 60 ps before the core flops at FF)
# leaves the shortest paths between the two clocks with little to spare
set hold_margin 12.0
set eco_hold_margin 10.0

# threshold voltages: a stage that leaves more than this share of SLVT cells stops
set slvt_stop_pct 20.0

# clock trunk: default width on M6 and M7, double spacing kept; the deck forbids a width there at an
# even multiple of the minimum (M6.W.3, M7.W.3), and run gt2 took short trunk pieces on M6 and M7 at
# twice the minimum (18 markers), where the released top kept its trunk on M4 and M5
set trunk_ndr_width ""
