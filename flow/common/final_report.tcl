source [file join [file dirname [info script]] corner_parasitics.tcl]

# The flow's final report reads the nominal extraction at every corner. Each
# corner reads it again with sign-off's capacitance factor, and the report
# is written again.
read_corner_spef $::env(RESULTS_DIR)/6_final.spef
report_metrics 6 "finish"
