set misses 0

proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "$name is not given"
  }
  return [string trim $::env($name)]
}

proc optional { name } {
  if { [info exists ::env($name)] } {
    return [string trim $::env($name)]
  }
  return ""
}

proc readable { path } {
  if { ![file isfile $path] || ![file readable $path] } {
    error "cannot read $path"
  }
  return $path
}

# the specification's limits in ns, by level
# Insertion to a partition's sinks counts from the pin of the top, so the
# partition's own layout gives only the share from its pins, with no limit.
set limits {
  fmt_port { skew 0.6 }
  squilla_fmt { skew 0.6 insertion 3.0 partition_insertion 5.1 }
  squilla_fmt_1k { skew 0.6 insertion 3.0 partition_insertion 5.1 }
}
set cross_limits { core_clk 0.8 }

# Setup-side figures take the late arrivals at the slow corner and hold-side
# figures the early arrivals at the fast corner, so the 5% derates count as
# they do in timing.
set scenes { slow late fast early }

proc side_value { scene times } {
  return [lindex $times [expr { [dict get $::scenes $scene] == "late" }]]
}

# early and late arrival of the clock's rising edge at a pin
proc arrival { pin clock scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 5 $pin }
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> name early late] && $name == $clock } {
      return [list $early $late]
    }
  }
  error "no rising arrival of $clock at [get_full_name $pin]: [string trim $text]"
}

proc cell_of { pin } {
  return [get_name [get_property [get_property $pin instance] liberty_cell]]
}

proc load_design {} {
  define_corners slow fast
  foreach corner { slow fast } {
    set libraries [setting [string toupper "clock_${corner}_libs"]]
    foreach library $libraries {
      read_liberty -corner $corner [readable $library]
    }
  }
  read_db [readable [setting CLOCK_DB]]
  read_sdc [readable [setting CLOCK_SDC]]
  foreach corner { slow fast } {
    read_spef -corner $corner [readable [setting [string toupper "clock_${corner}_spef"]]]
  }
}

# The root of a generated clock is the root of the clock that reaches the
# registers ahead of its source, such as a divider. Returns the root pin and
# the name of the clock that it carries.
proc root_of { clock } {
  if { ![get_property $clock is_generated] } {
    return [list [lindex [get_property $clock sources] 0] [get_name $clock]]
  }
  set masters {}
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      foreach master [get_property $start clocks] {
        if { [get_name $master] != [get_name $clock] } {
          dict set masters [get_name $master] $master
        }
      }
    }
  }
  if { [dict size $masters] != 1 } {
    error "cannot find the one master of [get_name $clock], found [dict keys $masters]"
  }
  return [root_of [lindex [dict values $masters] 0]]
}

# registers ahead of a generated clock's source
proc clock_generators {} {
  set found {}
  foreach clock [all_clocks] {
    if { ![get_property $clock is_generated] } {
      continue
    }
    foreach source [get_property $clock sources] {
      foreach start [get_fanin -to $source -startpoints_only -flat] {
        if { [get_property $start is_register_clock] } {
          dict set found [get_full_name $start] [get_name $clock]
        }
      }
    }
  }
  return $found
}

proc spread { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr { $high - $low }]]
}

# worst slew check over every pin of a list of nets
proc worst_slew { nets scene } {
  set worst {}
  foreach net $nets {
    with_output_to_variable text { report_check_types -max_slew -net $net -scenes $scene -digits 4 -verbose }
    set check {}
    foreach line [split $text "\n"] {
      if { [regexp {^Pin (\S+)} $line -> pin] } {
        set check [list $pin]
      } elseif { [regexp {^max slew\s+(-?[0-9.]+)$} $line -> value] || [regexp {^slew\s+(-?[0-9.]+)$} $line -> value] \
          || [regexp {^Slack\s+(-?[0-9.]+)} $line -> value] } {
        lappend check $value
      }
    }
    if { [llength $check] != 4 } {
      error "cannot read the slew check of net [get_full_name $net] at $scene: [string trim $text]"
    }
    if { $worst == {} || [lindex $check 3] < [lindex $worst 3] } {
      set worst $check
    }
  }
  return $worst
}

# slew at every pin on the nets of a clock's tree
proc check_slew { name pins } {
  set nets {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      dict set nets [get_full_name $net] $net
    }
  }
  puts [format "%-10s tree  %d pins on %d nets" $name [llength $pins] [dict size $nets]]
  foreach scene [dict keys $::scenes] {
    lassign [worst_slew [dict values $nets] $scene] pin limit slew slack
    verdict [expr { $slack >= 0 }] \
      [format "%s clock slew at %s %.4f at %s, the least margin to its limit of %.4f" $name $scene $slew $pin $limit]
  }
}

proc read_partition_latency { path } {
  set file [open [readable $path]]
  set latency {}
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] == "" } {
      continue
    }
    if { [llength $line] != 5 || ![string is integer [lindex $line 2]] \
        || ![string is double [lindex $line 3]] || ![string is double [lindex $line 4]] } {
      close $file
      error "cannot read the line '$line' of $path"
    }
    lassign $line port scene count low high
    dict set latency $port $scene [list $count $low $high]
  }
  close $file
  return $latency
}

proc measure {} {
  load_design
  set level [[ord::get_db_block] getName]
  if { ![dict exists $::limits $level] } {
    error "no limits for $level"
  }
  set skew_limit [dict get $::limits $level skew]
  set insertion_limit ""
  if { [dict exists $::limits $level insertion] } {
    set insertion_limit [dict get $::limits $level insertion]
  }
  set partition [optional PARTITION]
  set latency {}
  if { $partition != "" } {
    set latency [read_partition_latency [setting PARTITION_LATENCY]]
  }

  # block masters, whose clock pins count as macro sinks
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] } {
        dict set blocks [$master getName] 1
      }
    }
  }

  # pins of each clock's tree
  set tree {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin is_hierarchical] } {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend tree [get_name $clock] $pin
    }
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set generators [clock_generators]

  set sdc [open [setting CLOCK_SDC]]
  set limited [regexp -line {^\s*set_max_transition} [read $sdc]]
  close $sdc
  if { $limited } {
    puts "slew limits: the constraints' set_max_transition where it is tighter than the Liberty max_transition"
  } else {
    puts "slew limits: the constraints set no max_transition, so each pin is held to its Liberty max_transition"
  }
  puts [format "%s, slow corner late arrivals, fast corner early arrivals, times in ns" $level]

  set clocks {}
  foreach clock [all_clocks] {
    if { ![get_property $clock is_virtual] } {
      lappend clocks $clock
    }
  }
  if { [llength $clocks] == 0 } {
    error "the constraints define no clock"
  }
  set output {}
  foreach clock $clocks {
    set name [get_name $clock]
    lassign [root_of $clock] root root_clock
    if { ![dict exists $tree $name] } {
      verdict 0 "$name reaches no pin"
      continue
    }

    # sinks and partition pins
    set sinks {}
    set pins {}
    foreach pin [dict get $tree $name] {
      set cell [cell_of $pin]
      if { $cell == $partition } {
        lappend pins $pin
      } elseif { [dict exists $generators [get_full_name $pin]] } {
        puts "      [get_full_name $pin] drives [dict get $generators [get_full_name $pin]] and is no sink of $name"
      } elseif { [dict exists $registers [get_full_name $pin]] \
          || ([dict exists $blocks $cell] && [get_property $pin direction] == "input") } {
        lappend sinks $pin
      }
    }
    if { [llength $sinks] + [llength $pins] == 0 } {
      verdict 0 "$name reaches no register, macro or partition"
      continue
    }

    foreach scene [dict keys $::scenes] {
      set origin [side_value $scene [arrival $root $root_clock $scene]]
      set top {}
      set times {}
      foreach pin $sinks {
        set time [expr { [side_value $scene [arrival $pin $name $scene]] - $origin }]
        lappend top $time
        lappend times [list $time [get_full_name $pin]]
      }
      if { [llength $top] > 0 } {
        lassign [spread $top] low high skew
        set times [lsort -real -index 0 $times]
        puts [format "%-10s %-5s sinks %5d  min %.4f  max %.4f  skew %.4f  from %s" \
          $name $scene [llength $top] $low $high $skew [get_full_name $root]]
        puts [format "%-10s %-5s earliest %s, latest %s" $name $scene [lindex $times 0 1] [lindex $times end 1]]
        verdict [expr { $skew <= $skew_limit }] \
          [format "%s skew at %s %.4f (at most %.1f)" $name $scene $skew $skew_limit]
        if { $scene == "slow" && $insertion_limit != "" } {
          verdict [expr { $high <= $insertion_limit }] \
            [format "%s insertion at %s %.4f from %s (at most %.1f)" $name $scene $high [get_full_name $root] $insertion_limit]
        } elseif { $scene == "slow" } {
          puts [format "%-10s %-5s insertion %.4f from %s, a share of the insertion from the top's pin" \
            $name $scene $high [get_full_name $root]]
        }
        if { $root_clock == $name } {
          dict set output [get_full_name $root] $scene [list [llength $top] $low $high]
        }
      } else {
        puts [format "%-10s %-5s no register or macro at this level" $name $scene]
      }

      # Partition sinks arrive at the partition pin plus the partition's own
      # latency from that pin, measured on its own layout.
      if { [llength $pins] == 0 } {
        continue
      }
      set inner {}
      set count 0
      foreach pin $pins {
        set port [get_property $pin name]
        if { ![dict exists $latency $port $scene] } {
          error "the partition latency gives no $port at $scene"
        }
        lassign [dict get $latency $port $scene] number earliest latest
        set at [expr { [side_value $scene [arrival $pin $name $scene]] - $origin }]
        puts [format "%-10s %-5s partition pin %s at %.4f, its sinks %.4f to %.4f" \
          $name $scene [get_full_name $pin] $at [expr { $at + $earliest }] [expr { $at + $latest }]]
        lappend inner [expr { $at + $earliest }] [expr { $at + $latest }]
        incr count $number
      }
      lassign [spread $inner] inner_low inner_high inner_skew
      set partition_limit [dict get $::limits $level partition_insertion]
      verdict [expr { $inner_high <= $partition_limit }] \
        [format "%s insertion at %s %.4f to partition sinks from %s (at most %.1f)" \
          $name $scene $inner_high [get_full_name $root] $partition_limit]
      if { [llength $top] > 0 } {
        set cross [expr { max($high - $inner_low, $inner_high - $low) }]
        set limit [expr { [dict exists $::cross_limits $name] ? [dict get $::cross_limits $name] : $skew_limit }]
        verdict [expr { $cross <= $limit }] \
          [format "%s skew across top and partitions at %s %.4f, top %.4f to %.4f, partitions %.4f to %.4f (at most %.1f)" \
            $name $scene $cross $low $high $inner_low $inner_high $limit]
      } else {
        puts [format "%-10s %-5s partition sinks %5d  min %.4f  max %.4f  skew %.4f  from %s" \
          $name $scene $count $inner_low $inner_high $inner_skew [get_full_name $root]]
        verdict [expr { $inner_skew <= $skew_limit }] \
          [format "%s skew at %s %.4f over the partition sinks (at most %.1f)" $name $scene $inner_skew $skew_limit]
      }
    }

    check_slew $name [dict get $tree $name]
  }

  set path [optional CLOCK_LATENCY_OUT]
  if { $path != "" } {
    set file [open $path w]
    dict for {port figures} $output {
      dict for {scene values} $figures {
        puts $file [concat $port $scene $values]
      }
    }
    close $file
  }
}

if { [catch measure message] } {
  puts "FAIL  cannot measure: $message"
  exit 2
}
if { $misses > 0 } {
  puts "clock report: $misses misses"
  exit 1
}
puts "clock report: every limit met"
exit 0
