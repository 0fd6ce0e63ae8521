source [file join [file dirname [info script]] scan_swap.tcl]
scan_stitch [scan_own_chains]

# supplies of the port buffers
global_connect
