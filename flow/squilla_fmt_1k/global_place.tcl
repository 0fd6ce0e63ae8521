# Port buffers are held from the repairs before anything else moves.
source [file join [file dirname [info script]] port_buffers.tcl]

source [file join [file dirname [info script]] .. common stitch.tcl]

# The regions have placed their groups by now. They go before legalization,
# which keeps every other cell out of a region: with them in place it pushed
# spare groups out of the north rows and the gaps, 316 um from the farthest
# logic row (D4), and the repairs' buffers into the channels.
source [file join [file dirname [info script]] .. squilla_fmt release_regions.tcl]

source [file join [file dirname [info script]] spares.tcl]
