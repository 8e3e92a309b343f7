# Release 1.2, the 1.2 GHz speed grade: read after settings_flx_quadrant.tcl, changing only what the
# grade needs

# the released outline (90.504 x 90.720 um), whatever the grade's cell area, so that the partition
# stays a drop-in with its released pins
set fixed_die {90.504 90.720}

# threshold voltages: a stage that leaves more than this share of SLVT cells stops
set slvt_stop_pct 20.0

# repair: hold at FF of at least 10 ps in sign-off's own extraction, which read 3.8 ps less than the
# flow's on the first routed grade (10.2 ps in the flow, 6.4 ps at sign-off, at the scan and reset
# ports and the event inputs)
set hold_margin 14.0
set eco_hold_margin 15.0
