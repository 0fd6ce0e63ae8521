# chain port drivers
# The chain ports stand on the north edge, and the routes of their nets to the
# partitions go round the memory rows, so a buf_1 or buf_2 that the estimates
# passed can miss a chain's budget once routed. The routed repair took up no
# such miss (scan_out[32] of the derivative stayed 0.22 ns short). Each of
# these buffers on a chain port path that misses setup at the slow corner
# becomes a buf_4, its nets are routed again, and hold on the chain ports is
# then checked at the fast corner.
set_propagated_clock [all_clocks]
set chain_ends [concat [get_ports scan_out*] [get_pins u_port*/scan_in*]]

# the routed layout's extraction, read at each corner as sign-off reads it
proc chain_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_chain_ports.spef
  read_corner_spef $::env(RESULTS_DIR)/5_3_chain_ports.spef
}

proc chain_worst { ends property } {
  set worst 1e9
  foreach end $ends {
    set worst [expr { min($worst, [get_property $end $property]) }]
  }
  return $worst
}

chain_parasitics
set chain_buffers {}
foreach end $chain_ends {
  if { [get_property $end slack_max] >= 0 } {
    continue
  }
  with_output_to_variable text [list report_checks -to $end -path_delay max -scene slow -format full]
  foreach {line instance} [regexp -all -inline -line {^.* (\S+)/X \(sg13g2_buf_[12]\)$} $text] {
    if { [lsearch -exact $chain_buffers $instance] < 0 } {
      lappend chain_buffers $instance
    }
  }
}
utl::info FLW 980 "chain ports: setup [format %.3f [chain_worst $chain_ends slack_max]] ns at the slow corner,\
  [llength $chain_buffers] buffers on late paths become buf_4: $chain_buffers"
if { [llength $chain_buffers] == 0 } {
  return
}

global_route -start_incremental
set block [ord::get_db_block]
foreach instance $chain_buffers {
  replace_cell $instance sg13g2_buf_4
  foreach iterm [[$block findInst $instance] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_placement
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_chain_ports.rpt -verbose 1]
detailed_route {*}$route_arguments
if { [check_antennas] > 0 } {
  repair_antennas
  detailed_route {*}$route_arguments
}

chain_parasitics
set setup [chain_worst $chain_ends slack_max]
set hold [chain_worst $chain_ends slack_min]
utl::info FLW 981 "chain ports: setup [format %.3f $setup] ns at the slow corner, hold [format %.3f $hold] ns at the fast corner"
if { $hold < 0 } {
  utl::error FLW 982 "chain ports: hold missed by [format %.3f [expr { -$hold }]] ns after the buffers grew"
}
