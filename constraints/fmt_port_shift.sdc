# clocks, every root at the 25 MHz shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name port_clk -period 40.0 [get_ports port_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode opens every clock gate, bypasses the reset synchronizers and selects the scan inputs
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set port [at_mean_arrival port_clk]

# scan ports
# a chain's clock is chosen at stitching, so each scan port is timed against
# both roots. the other root's path falls under the crossing bounds. the
# budgets are those of functional mode, from the top's arrivals on T10.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach root [list $core $port] {
  set_input_delay {*}$root -add_delay -max 5.8 $scan_inputs
  set_input_delay {*}$root -add_delay -min 0.0 $scan_inputs
  set_output_delay {*}$root -add_delay -max 5.1 $scan_outputs
  set_output_delay {*}$root -add_delay -min 0.0 $scan_outputs
}

# link and configuration ports
set link_inputs [get_ports {link_wake link_valid link_data* link_last cfg_req cfg_write cfg_addr* cfg_wdata* cfg_strb*}]
set link_outputs [get_ports {link_credit link_up cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$core -max 3.9 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 3.9 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# serializer ports
set serializer [get_ports {ser_data* ser_mask*}]
set_output_delay -clock port_clk -max 4.0 $serializer
set_output_delay -clock port_clk -min 0.0 $serializer

# reset
# in shift rst_n drives every asynchronous reset pin through the bypass muxes,
# and the tester holds it still while it shifts, so its paths are only bounded,
# by half of the top's period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# the tester changes rst_n only between shift sequences
set_false_path -hold -from [get_ports rst_n]

# crossings
# the functional crossings stay in the netlist and the roots have no phase
# relation, so every path between them is bounded by one period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# no hold relation between the roots
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# the same bound back into the core band
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# and no hold check on the way back
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
