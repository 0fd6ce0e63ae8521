# derivative top with 1,024-word vector memories at the 125 MHz speed grade
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

# top share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# scan shift, 25 MHz on every root
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# divided configuration clock, 62.5 MHz
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# core_clk and port_clk0 to port_clk3 at 125 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# AXI4-Lite slave
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 10

# vector stream from the pattern DMA
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# serializer data and drive masks, against their port clock
[[timing.port]]
name = "ser*"
modes = ["func"]
output_ns = [0.0, 3.5]
load_ff = 10

# 5.0 Gb/s per lane, from FIGURE lane_gbps of the workload run
[[goal]]
figure = "bench_lane_gbps"
min = 5.0

# first training word on the restarted lanes within 12 port-clock cycles, from the restart run
[[goal]]
figure = "bench_restart_edges_max"
max = 12

# outline of the derivative: partition row and south edge of release 1.1, grown for two
# 512x64 banks per port at 52% utilization with the macros, counted with two points below it
[[goal]]
figure = "die_area_um2"
max = 7850000
