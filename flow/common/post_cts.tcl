# Port budgets count from the mean arrival of their clock's tree, so the
# constraints are read again once the tree exists, and timing is repaired
# against them. The old port delays go first, because the scan ports' delays
# are added per clock and would otherwise stay beside the new ones.
source [file join [file dirname [info script]] root_gates.tcl]
clock_dividers_to_root

set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long nets are cut by repeaters every 400 um. The routes of such nets go
# round and read far slower at sign-off than the estimate (a 2 mm net of
# 0.49 pF from one driver, 0.8 ns worse than the flow's figure).
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
