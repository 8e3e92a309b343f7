# Release 1.2, the 1.2 GHz speed grade: scan shift runs at 100 MHz as released
source [file join [file dirname [info script]] flx_top.shift.sdc]
