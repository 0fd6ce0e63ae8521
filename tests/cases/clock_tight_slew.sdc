# A clock-path slew limit of 50 ps, which the trees' buffer inputs exceed, so
# the slew check must fail and name the constraints as the limit's source.
set_max_transition -clock_path 0.05 [all_clocks]
