# speed grade
# The grade's core period is this mode's one variable. core_clk and every
# port clock run at it, and setup uncertainty is 3% of each period, rounded
# up to the picosecond. The 115 MHz grade's 8.695 ns stands unless a grade
# file read ahead of this one sets another (constraints/grade_125.sdc).
if {![info exists ::grade_period]} { set ::grade_period 8.695 }
set grade_uncertainty [expr {ceil(30.0 * $::grade_period) / 1000.0}]

# clocks
create_clock -name core_clk -period $::grade_period [get_ports core_clk]
create_clock -name port_clk -period $::grade_period [get_ports port_clk]

set_clock_uncertainty -setup $grade_uncertainty [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds the test controls low
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set port [at_mean_arrival port_clk]

# link and configuration ports
# both levels register these signals, and the top keeps the vector stream's
# 3.9 ns for its register and route, which leaves 8.695 - 0.261 - 3.9 = 4.534 ns
# here at 115 MHz and 8.000 - 0.240 - 3.9 = 3.860 ns at 125 MHz. the top feeds
# core_clk to the pin early by this level's latency, so both
# count from the same mean register arrival.
set link_inputs [get_ports {link_wake link_valid link_data* link_last cfg_req cfg_write cfg_addr* cfg_wdata* cfg_strb*}]
set link_outputs [get_ports {link_credit link_up cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$core -max 3.9 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 3.9 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# serializer ports
# the top has no register on a port clock, so its 3.5 ns budget counts from the
# clock at its pin. its clock input buffer and output buffer take 0.5 ns, so
# these outputs count from the clock at this pin, insertion delay included.
set serializer [get_ports {ser_data* ser_mask*}]
set_output_delay -clock port_clk -max 4.0 $serializer
set_output_delay -clock port_clk -min 0.0 $serializer

# scan ports
# a chain's clock is chosen at stitching, so each scan port is timed against
# both roots. the other root's path falls under the crossing bounds. the top
# takes the stream's 3.9 ns at its own scan pins and adds up to 1.8 ns of
# wire between them and a partition, so a chain input reaches this pin up to
# 5.73 ns after the mean register arrival of its root, and a chain output
# must leave it 5.07 ns before the next edge (the top's arrivals on T10,
# make partition-budgets). the same times stand at both grades.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach root [list $core $port] {
  set_input_delay {*}$root -add_delay -max 5.8 $scan_inputs
  set_input_delay {*}$root -add_delay -min 0.0 $scan_inputs
  set_output_delay {*}$root -add_delay -max 5.1 $scan_outputs
  set_output_delay {*}$root -add_delay -min 0.0 $scan_outputs
}

# reset
# rst_n asserts asynchronously and reaches only the reset synchronizers, whose
# outputs are timed as recovery and removal, so its own path is only bounded.
# the top keeps 5.7 ns of its bound of one period for its route from the north
# pin at 115 MHz, and 5.0 ns at 125 MHz.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
# its release is synchronized in every domain, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# crossings
# core_clk and port_clk are asynchronous. every path between them is a Gray
# pointer, a two-flop synchronizer, a handshake or a reset release, bounded by
# one period.
set_max_delay $::grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# a synchronizer has no hold relation to the launching clock
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# the same bound from the port domain back into the core band
set_max_delay $::grade_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# and no hold check on the way back
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
