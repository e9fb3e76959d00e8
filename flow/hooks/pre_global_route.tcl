source [file join [file dirname [info script]] grt_layers.tcl]
source [file join [file dirname [info script]] input_diodes.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
