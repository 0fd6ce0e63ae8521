# The flow's repairs run on estimated wires, which read lower than the
# routed layout's extraction on long nets (a 2.77 ns slew against a 2.51 ns
# limit, and setup 0.24 ns short, on a layout that the flow had passed).
# Timing, slew and load are repaired again on the routed layout's own
# parasitics, with the nets that change routed again.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 20 -cap_margin 20]
