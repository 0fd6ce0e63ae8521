proc give_up { text } {
  puts "FAIL  $::label: cannot run, $text"
  exit 2
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    give_up "$name is not given"
  }
  return $::env($name)
}

proc input_files { name } {
  foreach file [setting $name] {
    if { ![file readable $file] } {
      give_up "$name file $file cannot be read"
    }
  }
  return [setting $name]
}

# the top is squilla_fmt unless TOP names the derivative
set top squilla_fmt
if { [info exists ::env(TOP)] && $::env(TOP) != "" } {
  set top $::env(TOP)
}

# Reads both final netlists as one design, each partition instance with its
# own parasitics, and the constraint files of a mode with the tree propagated.
proc read_flat_design {} {
  # netlists
  foreach library [concat [input_files CELL_LIBERTY] [input_files MACRO_LIBERTY]] {
    read_liberty $library
  }
  read_verilog [input_files PORT_NETLIST]
  read_verilog [input_files TOP_NETLIST]
  if { [catch { link_design $::top } message] } {
    give_up "the netlists do not link: $message"
  }

  set partitions {}
  foreach cell [get_cells *] {
    if { [get_property $cell ref_name] == "fmt_port" } {
      if { [$cell is_leaf] || [$cell liberty_cell] != "NULL" } {
        give_up "[get_full_name $cell] is linked to a library cell, not to the partition netlist"
      }
      lappend partitions $cell
    }
  }
  if { [llength $partitions] != 4 } {
    give_up "the top holds [llength $partitions] fmt_port instances, not 4"
  }

  # parasitics
  set top_spef [input_files TOP_SPEF]
  set port_spef [input_files PORT_SPEF]
  if { [catch {
    read_spef $top_spef
    foreach cell $partitions {
      read_spef -path [get_full_name $cell] $port_spef
    }
  } message] } {
    give_up "parasitics: $message"
  }

  # Only a driver whose net has no load may stay without parasitics, such as
  # the unused read data bits of the symbol tables.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    give_up "the parasitic annotation report cannot be read"
  }
  set loaded 0
  set open 0
  foreach line [split $annotation "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } {
      continue
    }
    # a port's net has the port's name
    set pin [get_pins -quiet $name]
    if { $pin != "" } {
      set nets [get_nets -quiet -of_objects $pin]
    } elseif { [get_ports -quiet $name] != "" } {
      set nets [get_nets -quiet $name]
    } else {
      give_up "the unannotated driver $name is not in the design"
    }
    # an open output, such as a spare cell's, has no net
    if { $nets == "NULL" || $nets == "" } {
      incr open
      continue
    }
    foreach net $nets {
      if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
        incr loaded
        if { $loaded <= 10 } {
          puts "no parasitics on the loaded net of $name"
        }
      }
    }
  }
  puts "parasitics: $unannotated drivers without, $open of them open, $loaded with loads"
  if { $loaded > 0 } {
    give_up "$loaded loaded nets have no parasitics"
  }

  # constraints
  # The SDC sets its port delays at the mean clock arrival of the built tree,
  # which its helper measures only when told that the tree is built. The
  # partitions' budgets stay out, so that the whole paths through them are
  # timed.
  set ::clock_tree_built 1
  set ::whole_paths 1
  foreach file [input_files SDC] {
    if { [catch { read_sdc $file } message] } {
      give_up "the constraints $file cannot be read: $message"
    }
  }
  if { [llength [all_clocks]] == 0 } {
    give_up "the constraints define no clock"
  }
  set_propagated_clock [all_clocks]

  # The run names its grade's core period, so that constraints read without
  # the grade's file cannot stand in for that grade.
  set grade [setting PERIOD]
  set clock [get_clocks -quiet core_clk]
  if { $clock == "" } {
    give_up "the constraints define no core_clk"
  }
  set period [get_property $clock period]
  if { ![string is double -strict $grade] || abs($period - $grade) > 0.0005 } {
    give_up "core_clk has a period of $period ns, not the grade's $grade ns"
  }
  puts "core_clk period $period ns"
}

proc judge { ok text } {
  incr ::judged
  if { $ok } {
    puts "$text  PASS"
  } else {
    puts "$text  FAIL"
    incr ::misses
  }
}

# Reads the activity of a dump that must cover the bench's window, with
# the checks that every figure of the idle-power measure rests on.
proc read_activity { dump from_ns to_ns } {
  # dump window
  # The dump must cover the bench's measured window exactly, or the activity
  # of a cut or shifted file would pass for that of the run.
  set channel [open $dump r]
  set header ""
  set first ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^#(\d+)} $line -> first] } {
      break
    }
    if { [string length $header] < 4096 } {
      append header " $line"
    }
  }
  set size [file size $dump]
  seek $channel [expr { max(0, $size - 4096) }]
  set tail [read $channel]
  close $channel
  set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
  if { ![regexp {\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end} $header -> scale unit] || ![dict exists $units $unit] } {
    give_up "the dump has no timescale"
  }
  set last ""
  foreach line [split $tail "\n"] {
    regexp {^#(\d+)$} $line -> last
  }
  if { $first == "" || $last == "" } {
    give_up "the dump has no time steps"
  }
  set step [expr { $scale * [dict get $units $unit] }]
  set first_ns [expr { $first * $step }]
  set last_ns [expr { $last * $step }]
  judge [expr { abs($first_ns - $from_ns) < 0.01 && abs($last_ns - $to_ns) < 0.01 }] \
    [format "dump from %.3f to %.3f ns, window %.3f to %.3f ns" $first_ns $last_ns $from_ns $to_ns]

  # activity
  if { [catch { read_vcd -scope [setting SCOPE] $dump } message] } {
    give_up "the dump cannot be read: $message"
  }
  with_output_to_variable annotation { report_activity_annotation }
  set total 0
  set annotated ""
  foreach line [split $annotation "\n"] {
    if { [regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count] } {
      incr total $count
      if { $source == "vcd" } {
        set annotated $count
      }
    }
  }
  if { $annotated == "" || $total == 0 } {
    give_up "the activity annotation report cannot be read"
  }
  judge [expr { $annotated >= 0.95 * $total }] \
    [format "activity from the dump on %d of %d pins (%.1f%%)" $annotated $total [expr { 100.0 * $annotated / $total }]]

  # Every clock that enters at a port must run at its constrained rate in
  # the dump, within 1%, since power scales with it.
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if { ![$source is_top_level_port] } {
        continue
      }
      set density [lindex [get_property $source activity] 0]
      if { ![string is double -strict $density] } {
        give_up "the activity of [get_full_name $source] cannot be read"
      }
      set rate_mhz [expr { $density / 2.0 / 1e6 }]
      set constrained_mhz [expr { 1.0 / [$clock period] / 1e6 }]
      judge [expr { abs($rate_mhz / $constrained_mhz - 1.0) <= 0.01 }] \
        [format "%s runs at %.2f MHz in the dump, %.2f MHz constrained" [get_full_name $source] $rate_mhz $constrained_mhz]
    }
  }
}
