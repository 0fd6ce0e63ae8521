# The repair after global route mends setup, slew and load only, and hold is
# repaired once, on the routed layout's extraction at the fast corner
# (POST_DETAIL_ROUTE_TCL). The global route's estimate reads the delay of the
# top's long clock trunk nets at the fast corner about twice as high as
# their extraction (three trunk stages of 0.70 ns against 0.39 ns on layout
# T16), and a register deep in that tree then looks clocked later than it
# is against a partition whose clock pin hangs near the root. Hold repair on
# that estimate strings delay cells on paths from a partition's outputs that
# end with 0.4 ns of hold slack to spare once routed, and those cells pack
# the rows over the partition's edge.
if { [info procs ::flow_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  ::flow_repair_timing_helper -setup {*}$args
}
