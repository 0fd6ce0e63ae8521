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
