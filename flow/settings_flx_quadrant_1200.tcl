# Release 1.2, the 1.2 GHz speed grade: read after settings_flx_quadrant.tcl, changing only what the
# grade needs

# the released outline (90.504 x 90.720 um), whatever the grade's cell area, so that the partition
# stays a drop-in with its released pins
set fixed_die {90.504 90.720}

# threshold voltages: a stage that leaves more than this share of SLVT cells stops
set slvt_stop_pct 20.0
