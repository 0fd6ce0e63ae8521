# fmt_port budgets
# The partition was signed off against these times at its pins: link,
# configuration and scan ports from the mean register arrival of their root,
# serializer outputs from the port clock at the partition pin, and rst_n from
# the partition pin. Both tops hold their share of each, and make
# partition-budgets checks them against the partition's own constraints.
array set ::partition_budget {
  link_input 3.9
  link_output 3.9
  serializer_output 4.0
  scan_input 5.8
  scan_output 5.1
  reset 3.0
}

# The partition's timing views are written at the 125 MHz grade.
set ::partition_view_period 8.000

# a root's mean register arrival, at the slow corner where a session holds
# several, and 0 before the tree
proc root_mean {clock} {
  if {[catch {mean_clock_arrival $clock} mean]} {
    set mean [mean_clock_arrival $clock slow]
  }
  return $mean
}

# The timer subtracts the setup of the partition's view from a bound at one
# of its inputs, and that setup is negative on the chain inputs (-0.3 to
# -0.6 ns at the slow corner), which would leave the bound that much looser
# than the budget. view_setup gives the tighter of the two edges, at the slow
# corner where a session holds several, for the bound to add. It is 0 where
# the timer reports no setup there, as in synthesis, where the partition is a
# black box.
proc view_setup {pin} {
  set setups {}
  foreach edge {-rise_to -fall_to} {
    set report [list report_checks $edge $pin -path_delay max -digits 6]
    if {[catch {with_output_to_variable text [linsert $report 1 -scene slow]}]
        && [catch {with_output_to_variable text $report}]} {
      return 0.0
    }
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> shift]} {
      lappend setups [expr {-$shift}]
    }
  }
  if {[llength $setups] == 0} {
    return 0.0
  }
  return [tcl::mathfunc::min {*}$setups]
}
