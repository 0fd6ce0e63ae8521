# speed grade
# The grade's core period is this mode's one variable. core_clk and every
# port clock run at it, cfg_clk at twice it, and setup uncertainty is 3% of
# each period, rounded up to the picosecond. The 115 MHz grade's 8.695 ns
# stands unless a grade file read ahead of this one sets another
# (constraints/grade_125.sdc).
if {![info exists ::grade_period]} { set ::grade_period 8.695 }
set grade_uncertainty [expr {ceil(30.0 * $::grade_period) / 1000.0}]

# clocks
create_clock -name core_clk -period $::grade_period [get_ports core_clk]

# cfg_clk is declared on the divider's test bypass mux after the divider
# register, since the tree builder fails on a generated clock at the register
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_divider.u_bypass/X]

foreach port {0 1 2 3} {
  create_clock -name port_clk$port -period $::grade_period [get_ports port_clk$port]
}

set_clock_uncertainty -setup $grade_uncertainty [get_clocks {core_clk port_clk*}]
set_clock_uncertainty -setup [expr {2 * $grade_uncertainty}] [get_clocks cfg_clk]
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
foreach clock {core_clk port_clk0 port_clk1 port_clk2 port_clk3} {
  set root($clock) [at_mean_arrival $clock]
}
set core $root(core_clk)

# AXI4-Lite slave
set axi [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 8.7 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 8.7 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# vector stream and configuration phase
set stream_inputs [get_ports -filter "direction == input" vec_*]
set stream_outputs [get_ports {vec_tready cfg_clk_phase}]
set_input_delay {*}$core -max 3.9 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.9 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# serializers
foreach port {0 1 2 3} {
  set serializer [get_ports "ser${port}_data* ser${port}_mask*"]
  set_output_delay {*}$root(port_clk$port) -max 3.5 $serializer
  set_output_delay {*}$root(port_clk$port) -min 0.0 $serializer
}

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

# reset
# rst_n asserts asynchronously and reaches only the reset synchronizers, whose
# outputs are timed as recovery and removal, so its own path is only bounded
set_max_delay $::grade_period -ignore_clock_latency -from [get_ports rst_n]
# its release is synchronized in every domain, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# partition budgets
# Each partition was signed off alone against budgets at its pins, so the top
# holds its share of each by a maximum delay between its block pins or
# registers and the partition pins. Flat timing and make partition-budgets
# time the whole paths instead (::whole_paths). Every bound ignores clock
# latency: the timer then starts at a register's clock pin, at a block pin
# with its input delay and that delay's reference at the root's mean, or at a
# partition output pin, and ends at the bound less a register's setup, a block
# pin's output delay or the setup of the partition's view, with no
# uncertainty.
source constraints/fmt_port_budgets.tcl
if {![info exists ::whole_paths]} {
  set partition_inputs [get_pins -filter "direction == input" {u_port*/link_* u_port*/cfg_*}]
  set partition_outputs [get_pins -filter "direction == output" {u_port*/link_* u_port*/cfg_*}]

  # link and configuration requests reach the partition within the budget of the
  # mean register arrival
  set_max_delay $::partition_budget(link_input) -ignore_clock_latency -to $partition_inputs
  # answers reach the top's registers within the budget less the setup
  # uncertainty, which the budget was counted with
  set_max_delay [expr {$::partition_budget(link_output) - $grade_uncertainty}] -ignore_clock_latency -probe \
    -from $partition_outputs

  # serializer words leave the partition within its budget of the port clock at
  # its pin, and the top's output delay counts from the block pin
  set_max_delay $::partition_budget(serializer_output) -ignore_clock_latency -probe \
    -from [get_pins {u_port*/ser_data* u_port*/ser_mask*}] -to [get_ports {ser*_data* ser*_mask*}]

  # Chain outputs reach the block pin within the budget less the setup
  # uncertainty, which the budget was counted with. The whole path's capture
  # clock takes the 5% early derate on the root's latency, which a bound that
  # ignores latency leaves out, so the bound gives that up as well. Chain
  # inputs count from the block pin's input delay, whose reference stands at
  # the root's mean, so the bound adds that mean to the budget, and the view's
  # setup at the pin, so that the timer checks the budget exactly.
  foreach port {0 1 2 3} {
    for {set chain 0} {$chain < 16} {incr chain} {
      set clock [expr {$chain < $port_chains ? "port_clk$port" : "core_clk"}]
      set root_arrival [root_mean $clock]
      set scan_index [expr {8 + 16 * $port + $chain}]
      set partition_input [get_pins u_port$port/scan_in\[$chain\]]

      # the chain's output budget from its root's mean
      set_max_delay [expr {$::partition_budget(scan_output) - $grade_uncertainty - 0.05 * $root_arrival}] \
        -ignore_clock_latency -probe -from [get_pins u_port$port/scan_out\[$chain\]] -to [get_ports scan_out\[$scan_index\]]
      # the chain's input budget from its root's mean
      set_max_delay [expr {$::partition_budget(scan_input) + $root_arrival + [view_setup $partition_input]}] \
        -ignore_clock_latency -from [get_ports scan_in\[$scan_index\]] -to $partition_input
    }
  }

  # rst_n reaches each partition within the budget of the block pin. The view
  # carries the partition's own bound on rst_n as a setup arc against port_clk at
  # the period of the views, which the timer subtracts from a bound at the pin
  # (4.92 ns at the slow corner on T11), so the bound is that period at both
  # grades
  set_max_delay $::partition_view_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_port*/rst_n]
}
