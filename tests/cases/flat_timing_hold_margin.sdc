# A hold uncertainty of 1 ns is far past the worst hold slack of the final
# layout at the fast corner, so the flat hold check must fail with it.
set_clock_uncertainty -hold 1.0 [all_clocks]
