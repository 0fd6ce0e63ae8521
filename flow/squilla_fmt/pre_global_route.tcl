source [file join [file dirname [info script]] memory_buffers.tcl]
source [file join [file dirname [info script]] input_antennas.tcl]
source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] global_route_repair.tcl]
