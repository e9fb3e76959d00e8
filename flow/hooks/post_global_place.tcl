source [file join [file dirname [info script]] place_clock_mux.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
