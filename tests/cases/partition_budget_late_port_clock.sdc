# port_clk1 reaches the block pin 1 ns late
set_clock_latency -source 1.0 [get_clocks port_clk1]
