source [file join [file dirname [info script]] flat_design.tcl]
set label "flat timing"
set label "flat timing [setting MODE] [setting CORNER] at [setting PERIOD] ns"
set expected [setting CHECKS]
set paths [setting PATHS]
read_flat_design

# port delay references
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set index [lsearch $words -reference_pin]
  if { $index < 0 } {
    give_up "[get_name $clock] has no propagated arrival"
  }
  puts "[get_name $clock] ports count from [get_full_name [lindex $words [expr { $index + 1 }]]]"
}

# slack
# Every endpoint comes once with its worst path, so each kind of check gets
# its own worst slack even where another kind leads the path group.
set checks {setup hold recovery removal}
foreach check $checks {
  set worst($check) ""
  set count($check) 0
  set failing($check) 0
}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
    switch -glob -- [$end check_role] {
      *recovery* { set check recovery }
      *removal* { set check removal }
      default { set check [expr { $side == "max" ? "setup" : "hold" }] }
    }
    set slack [$end slack]
    if { ![string is double -strict $slack] } {
      give_up "the slack '$slack' at [get_full_name [$end pin]] cannot be read"
    }
    incr count($check)
    if { $slack < 0 } {
      incr failing($check)
    }
    if { $worst($check) == "" || $slack < [lindex $worst($check) 0] } {
      set worst($check) [list $slack $end $side]
    }
  }
}

# report
file delete -force $paths
set misses 0
foreach check $checks {
  if { $count($check) == 0 } {
    if { $check in $expected } {
      puts [format "%-9s no timed endpoint  FAIL" $check]
      incr misses
    } else {
      puts [format "%-9s no timed endpoint in this mode" $check]
    }
    continue
  }
  lassign $worst($check) slack end side
  set verdict PASS
  if { $slack < 0 } {
    set verdict FAIL
    incr misses
  }
  puts [format "%-9s %8.3f ns  %6d of %6d endpoints below 0  %s" $check [sta::time_sta_ui $slack] \
    $failing($check) $count($check) $verdict]
  puts "          from [get_full_name [[$end startpoint] pin]]"
  puts "          to   [get_full_name [$end pin]]"
  report_checks -path_delay $side -to [$end pin] -path_group [list [$end path_group_name]] -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $paths
}

# chain ports
# Each chain port is timed against the root of its own chain's flops. A path
# from a scan input or to a scan output that only a crossing bound holds, or
# that joins two root clocks, belongs to a chain that the constraints give
# the wrong root.
set scan_ends [concat \
  [find_timing_paths -from [get_ports scan_in*] -path_delay max -group_path_count 100000 -endpoint_path_count 10] \
  [find_timing_paths -to [get_ports scan_out*] -path_delay max -group_path_count 100000 -endpoint_path_count 10]]
set crossed {}
foreach end $scan_ends {
  set launch [$end source_clk]
  set capture [$end target_clk]
  if { $launch == "NULL" || $capture == "NULL" } {
    give_up "a path to [get_full_name [$end pin]] has no clock at one end"
  }
  set roots [expr { ![get_property $launch is_generated] && ![get_property $capture is_generated] }]
  if { [$end is_path_delay] || ($roots && [get_name $launch] != [get_name $capture]) } {
    lappend crossed "[get_full_name [[$end startpoint] pin]] [get_name $launch] to [get_full_name [$end pin]] [get_name $capture]"
  }
}
set crossed [lsort -unique $crossed]
if { [llength $scan_ends] == 0 } {
  give_up "no path from a scan input or to a scan output is timed"
}
set verdict PASS
if { [llength $crossed] > 0 } {
  set verdict FAIL
  incr misses
}
puts [format "%-9s %d paths from scan inputs and to scan outputs, %d of them across roots  %s" chains \
  [llength $scan_ends] [llength $crossed] $verdict]
foreach path [lrange $crossed 0 9] {
  puts "          $path"
}
lappend checks chains

# Exit 1 is a miss, and 2 a run that could not judge.
if { $misses > 0 } {
  puts "FAIL  $label: $misses of [llength $checks] checks"
  exit 1
}
puts "PASS  $label"
exit 0
