# partition crossings
# these follow a mode's constraints where the partitions are timed flat in the
# top. core_clk and each port clock are asynchronous, and every path between
# them runs inside a partition: a Gray pointer, a two-flop synchronizer, a
# handshake or a reset release, which the partition's own constraints bound by
# one period of the mode. the top alone has no path between them.
set period [get_property [get_clocks core_clk] period]
foreach port {0 1 2 3} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk$port]
  # a synchronizer has no hold relation to the launching clock
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk$port]
  # the same bound back into the core band
  set_max_delay $period -ignore_clock_latency -from [get_clocks port_clk$port] -to [get_clocks core_clk]
  # and no hold check on the way back
  set_false_path -hold -from [get_clocks port_clk$port] -to [get_clocks core_clk]
}
