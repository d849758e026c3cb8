package ifneeded qskew 1.0 [list source [file join $dir qskew.tcl]]
