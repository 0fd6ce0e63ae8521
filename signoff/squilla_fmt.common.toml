# the final layout, or an earlier one for checks on the way
[vars]
layout = "6_final"

[files]
synth = "build/$level/synth.v"
def = "build/$level/$layout.def"
gds = "build/$level/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# power over the workload run's window of sustained traffic on every port,
# which the bench measures and prints, so that the figure is full load
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# inputs that the top never reads
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words, so the two low byte-address bits are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops after the floorplan and are stitched by location after the first global placement"

# clocks and static inputs
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "port_clk*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# scan chains, every root at the shift rate
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.9]
load_ff = 10

# core-rate phase of cfg_clk, with the vector stream's budget
[[timing.port]]
name = "cfg_clk_phase"
output_ns = [0.0, 3.9]
load_ff = 10

# functional ports in shift, where the divider is bypassed and AXI4-Lite runs on core_clk
[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vec_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ser*"
modes = ["shift"]
output_ns = [0.0, 3.5]
load_ff = 10

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*.rst_n"]
reason = "each partition releases rst_n through a reset synchronizer in each of its domains, which its own sign-off checks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n clears every top domain at once and is released through a two-stage reset_sync in each domain"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "chain inputs move only in shift, and in func every first flop of a chain takes its functional input with scan_en low; the maximum delay on each chain input holds the partition's scan budget, which makes the port count as asynchronous"

# the project's own layout rules, beside the kit's deck
[decks]
own = ["signoff/rules/topmetal2.drc"]
