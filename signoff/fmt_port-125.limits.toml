# port partition at the 125 MHz speed grade, placed four times at the top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# partition share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift, 25 MHz on every root
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core_clk and port_clk at 125 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# outline of release 1.1 at 52% utilization, counted with two points below it
[[goal]]
figure = "die_area_um2"
max = 1240000
