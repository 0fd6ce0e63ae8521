source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# time of a clock's rising edge at a pin, late, at the slow corner
proc clock_at { pin clock } {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

proc worst { values } {
  return [tcl::mathfunc::max {*}$values]
}

# Each partition counts its link and configuration budgets from the mean
# clock arrival at its registers, and the top feeds core_clk to the
# partition early by the partition's own insertion, so both count from the
# top's mean arrival. Inputs: the top's data arrival at a partition pin
# after that mean. Outputs: the time from that mean to the top's required
# time at the pin, taken from the end of the period.
set period [get_property [get_clocks core_clk] period]
set mean [mean_clock_arrival core_clk slow]
puts [format "BUDGET core_clk period %.3f ns, mean register arrival at the top %.3f ns" $period $mean]

foreach port {0 1 2 3} {
  set partition u_port$port
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    set name [get_property $pin lib_pin_name]
    if { ![regexp {^(link|cfg)_} $name] } {
      continue
    }
    set arrival [get_property $pin arrival_max]
    if { [get_property $pin direction] == "input" } {
      if { $arrival != "INF" && $arrival != "-INF" } {
        lappend inputs [expr { $arrival - $mean }]
      }
    } else {
      set slack [get_property $pin slack_max]
      if { $slack != "INF" } {
        lappend outputs [expr { $mean + $period - ($arrival + $slack) }]
      }
    }
  }

  # serializer outputs: the top's share from the block's port clock pin
  set root [clock_at [get_ports port_clk$port] port_clk$port]
  set clock_delay [expr { [clock_at [get_pins $partition/port_clk] port_clk$port] - $root }]
  set output_delays {}
  foreach pin [get_pins $partition/ser_*] {
    set name [get_property $pin lib_pin_name]
    regsub {^ser_} $name "ser${port}_" port_name
    set block_pin [get_ports -quiet $port_name]
    if { [llength $block_pin] == 0 } {
      error "no block pin $port_name for [get_full_name $pin]"
    }
    lappend output_delays [expr { [get_property $block_pin arrival_max] - [get_property $pin arrival_max] }]
  }

  # scan ports: each chain counts from the mean arrival of its own root at
  # the top, port_clk for partition chains 0 to 11 and core_clk for the rest
  set scan_inputs {}
  set scan_outputs {}
  foreach pin [get_pins $partition/scan_*] {
    set name [get_property $pin lib_pin_name]
    if { ![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] } {
      continue
    }
    set root core_clk
    if { $chain < 12 } {
      set root port_clk$port
    }
    set root_mean [mean_clock_arrival $root slow]
    set root_period [get_property [get_clocks $root] period]
    set arrival [get_property $pin arrival_max]
    if { $arrival == "INF" || $arrival == "-INF" } {
      error "no arrival at [get_full_name $pin]"
    }
    if { $direction == "in" } {
      lappend scan_inputs [expr { $arrival - $root_mean }]
    } else {
      set slack [get_property $pin slack_max]
      if { $slack == "INF" } {
        error "no required time at [get_full_name $pin]"
      }
      lappend scan_outputs [expr { $root_mean + $root_period - ($arrival + $slack) }]
    }
  }

  set reset [get_property [get_pins $partition/rst_n] arrival_max]
  puts [format "BUDGET %s link inputs %.3f ns after the mean (%d pins), outputs %.3f ns before the next edge (%d pins)" \
    $partition [worst $inputs] [llength $inputs] [worst $outputs] [llength $outputs]]
  puts [format "BUDGET %s serializer: port clock to the partition pin %.3f ns, partition pin to block pin %.3f ns (%d pins)" \
    $partition $clock_delay [worst $output_delays] [llength $output_delays]]
  puts [format "BUDGET %s scan inputs %.3f ns after the mean (%d pins), outputs %.3f ns before the next edge (%d pins)" \
    $partition [worst $scan_inputs] [llength $scan_inputs] [worst $scan_outputs] [llength $scan_outputs]]
  puts [format "BUDGET %s rst_n from the block pin %.3f ns" $partition $reset]
}
