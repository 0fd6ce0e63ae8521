source [file join [file dirname [info script]] .. common stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
