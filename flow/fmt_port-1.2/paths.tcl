proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "$name is not given"
  }
  return [string trim $::env($name)]
}

# corners and parasitics as sign-off reads them
define_corners slow fast
foreach corner { slow fast } {
  foreach library [setting [string toupper "paths_${corner}_libs"]] {
    read_liberty -corner $corner $library
  }
}
read_db [setting PATHS_DB]
read_sdc [setting PATHS_SDC]
set_propagated_clock [all_clocks]
foreach corner { slow fast } {
  read_spef -corner $corner [setting [string toupper "paths_${corner}_spef"]]
}

# the nets that the change made or moved, one name a line
set nets {}
set names [open [setting PATHS_NETS]]
while { [gets $names name] >= 0 } {
  set net [get_nets -quiet $name]
  if { [llength $net] == 0 } {
    error "net $name is not in [setting PATHS_DB]"
  }
  lappend nets $net
}
close $names

# load of each net, and its slew, load and fanout against their limits
foreach corner { slow fast } {
  foreach net $nets {
    report_net -scene $corner -digits 4 $net
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -net $net -digits 3
  }
}

# worst paths through each net, setup at the slow corner and hold at the fast one
proc worst { net delay scene } {
  set paths [find_timing_paths -through $net -path_delay $delay -scenes $scene -group_path_count 1]
  if { [llength $paths] == 0 } {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

puts "\nnet\tloads\tsetup_slow_ns\tsetup_endpoint\thold_fast_ns\thold_endpoint"
foreach net $nets {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  puts [join [concat [get_full_name $net] $loads [worst $net max slow] [worst $net min fast]] "\t"]
}
