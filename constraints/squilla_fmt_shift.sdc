# clocks, every root at the 25 MHz shift rate
# the divider is bypassed, so the cfg_clk logic runs on core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name port_clk$port -period 40.0 [get_ports port_clk$port]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode opens every clock gate, bypasses the divider and the reset synchronizers and selects the scan inputs
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
foreach clock {core_clk port_clk0 port_clk1 port_clk2 port_clk3} {
  set root($clock) [at_mean_arrival $clock]
}
set core $root(core_clk)

# scan ports
# chains 0 to 7 are the top's, on core_clk. chain 8 + 16k + j is chain j of
# partition k. the partition's stitching gives its port_clk flops chains 0 to
# 11 and its core_clk flops chains 12 to 15, and each chain is timed against
# the root of its own flops. flat timing fails a chain port that is timed
# across roots, so a change of that order is seen there.
set port_chains 12
for {set chain 0} {$chain < 72} {incr chain} {
  set clock core_clk
  if {$chain >= 8 && ($chain - 8) % 16 < $port_chains} {
    set clock port_clk[expr {($chain - 8) / 16}]
  }
  set scan_input [get_ports scan_in\[$chain\]]
  set scan_output [get_ports scan_out\[$chain\]]
  set_input_delay {*}$root($clock) -max 3.9 $scan_input
  set_input_delay {*}$root($clock) -min 0.0 $scan_input
  set_output_delay {*}$root($clock) -max 3.9 $scan_output
  set_output_delay {*}$root($clock) -min 0.0 $scan_output
}

# AXI4-Lite, vector stream and configuration phase, all on core_clk
set functional_inputs [get_ports -filter "direction == input" {s_axi_* vec_*}]
set functional_outputs [get_ports -filter "direction == output" {s_axi_* vec_* cfg_clk_phase}]
set_input_delay {*}$core -max 3.9 $functional_inputs
set_input_delay {*}$core -min 0.0 $functional_inputs
set_output_delay {*}$core -max 3.9 $functional_outputs
set_output_delay {*}$core -min 0.0 $functional_outputs

# serializers
foreach port {0 1 2 3} {
  set serializer [get_ports "ser${port}_data* ser${port}_mask*"]
  set_output_delay {*}$root(port_clk$port) -max 3.5 $serializer
  set_output_delay {*}$root(port_clk$port) -min 0.0 $serializer
}

# reset
# in shift rst_n drives every asynchronous reset pin through the bypass muxes,
# and the tester holds it still while it shifts, so its paths are only bounded
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# the tester changes rst_n only between shift sequences
set_false_path -hold -from [get_ports rst_n]

# partition budgets
# The partition's shift constraints keep the functional scan budgets at its
# pins, so the top holds its share of them here too, as it does in functional
# mode (constraints/squilla_fmt.sdc), except that the partition takes the
# 1.2 ns shift uncertainty on its own side of each chain output.
source constraints/fmt_port_budgets.tcl
if {![info exists ::whole_paths]} {
  # Chain outputs reach the block pin within the budget. The whole path's
  # capture clock takes the 5% early derate on the root's latency, which a
  # bound that ignores latency leaves out, so the bound gives that up as well.
  # Chain inputs count from the block pin's input delay, whose reference
  # stands at the root's mean, so the bound adds that mean to the budget, and
  # the view's setup at the pin, so that the timer checks the budget exactly.
  foreach port {0 1 2 3} {
    for {set chain 0} {$chain < 16} {incr chain} {
      set clock [expr {$chain < $port_chains ? "port_clk$port" : "core_clk"}]
      set root_arrival [root_mean $clock]
      set scan_index [expr {8 + 16 * $port + $chain}]
      set partition_input [get_pins u_port$port/scan_in\[$chain\]]

      # the chain's output budget from its root's mean
      set_max_delay [expr {$::partition_budget(scan_output) - 0.05 * $root_arrival}] \
        -ignore_clock_latency -probe -from [get_pins u_port$port/scan_out\[$chain\]] -to [get_ports scan_out\[$scan_index\]]
      # the chain's input budget from its root's mean
      set_max_delay [expr {$::partition_budget(scan_input) + $root_arrival + [view_setup $partition_input]}] \
        -ignore_clock_latency -from [get_ports scan_in\[$scan_index\]] -to $partition_input
    }
  }
}
