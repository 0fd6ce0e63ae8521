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

proc some { items } {
  set shown [lrange $items 0 7]
  if { [llength $items] > 8 } {
    lappend shown "and [expr { [llength $items] - 8 }] more"
  }
  return [join $shown ", "]
}

# the kit's views of every cell and macro that the netlist places
proc read_cells {} {
  foreach lef [setting CELL_LEFS] {
    read_lef $lef
  }
  foreach liberty [setting CELL_LIBERTY] {
    read_liberty $liberty
  }
}

proc read_design { netlist top } {
  read_verilog $netlist
  link_design $top
}

# the logger's warnings during a command
proc warnings_of { command } {
  utl::teeStringBegin
  set failed [catch { uplevel 1 $command } message]
  set text [utl::teeStringEnd]
  if { $failed } {
    error $message
  }
  return [lsearch -all -inline -regexp [split $text "\n"] {^\[WARNING }]
}

proc liberty_header { path key } {
  set file [open $path]
  set text [read $file 20000]
  close $file
  if { ![regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $text -> value] } {
    error "$path gives no $key"
  }
  return $value
}

# netlist ports, as verilog_ports.py lists them
proc netlist_ports { path } {
  set ports {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [llength $line] == 3 } {
      dict set ports [lindex $line 0] [list [lindex $line 1] [lindex $line 2]]
    }
  }
  close $file
  if { ![dict size $ports] } {
    error "$path lists no port"
  }
  return $ports
}

proc lef_ports { block } {
  set master [[ord::get_db] findMaster $block]
  if { $master == "NULL" } {
    error "no LEF macro $block"
  }
  set ports {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if { $type in {POWER GROUND} } {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      dict set supplies [$mterm getName] [list $type [lsort -unique $layers]]
      continue
    }
    dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return [list $master $ports $supplies]
}

proc liberty_ports { block } {
  set cell [get_lib_cells -quiet */$block]
  if { [llength $cell] != 1 } {
    error "the Liberty views hold [llength $cell] cells named $block"
  }
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if { [$port is_bus] || [$port is_pwr_gnd] } {
      continue
    }
    dict set ports [get_name $port] [get_property $port direction]
  }
  return $ports
}

proc compare_ports { reference reference_name other other_name } {
  set missing {}
  set turned {}
  dict for {name direction} $reference {
    if { ![dict exists $other $name] } {
      lappend missing $name
    } elseif { [lindex $direction 0] != [dict get $other $name] } {
      lappend turned "$name ([lindex $direction 0] in $reference_name, [dict get $other $name] in $other_name)"
    }
  }
  set extra {}
  dict for {name direction} $other {
    if { ![dict exists $reference $name] } {
      lappend extra $name
    }
  }
  verdict [expr { ![llength $missing] }] "every port of the $reference_name is in the $other_name[expr { [llength $missing] ? ": missing [some $missing]" : "" }]"
  verdict [expr { ![llength $extra] }] "the $other_name has no port beyond the $reference_name's[expr { [llength $extra] ? ": [some $extra]" : "" }]"
  verdict [expr { ![llength $turned] }] "each port has the $reference_name's direction in the $other_name[expr { [llength $turned] ? ": [some $turned]" : "" }]"
}

# pins of an instance with a timing arc of its own cell
proc arc_pins { instance } {
  set pins {}
  set clocks {}
  foreach pin [get_pins -of_objects $instance] {
    foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
      if { [[$edge from_pin] instance] != $instance || [[$edge to_pin] instance] != $instance } {
        continue
      }
      dict set pins [get_full_name $pin] 1
      if { [$edge role] in {setup hold "Reg Clk to Q"} } {
        dict set clocks [get_full_name [$edge from_pin]] 1
      }
    }
  }
  return [list $pins [dict keys $clocks]]
}

proc check_views {} {
  set block [setting BLOCK]
  set liberty [setting BLOCK_LIBERTY]
  read_cells
  read_lef [setting BLOCK_LEF]
  read_liberty $liberty
  read_design [setting USER_NETLIST] [setting USER_TOP]

  # corner
  set corner_liberty [lindex [setting CELL_LIBERTY] 0]
  foreach key {nom_voltage nom_temperature} {
    set own [liberty_header $liberty $key]
    set cells [liberty_header $corner_liberty $key]
    verdict [expr { $own == $cells }] "$block [setting CORNER] view: $key $own, the cells' $cells"
  }

  # ports of the netlist, the abstract and the timing view
  set netlist [netlist_ports [setting PORTS]]
  lassign [lef_ports $block] master lef supplies
  set timing [liberty_ports $block]
  compare_ports $netlist netlist $lef LEF
  compare_ports $netlist netlist $timing Liberty

  # supply pins
  foreach {name type} {VDD POWER VSS GROUND} {
    set found [expr { [dict exists $supplies $name] && [lindex [dict get $supplies $name] 0] == $type }]
    set layers [expr { $found ? [join [lindex [dict get $supplies $name] 1] ", "] : "none" }]
    verdict $found "LEF supply pin $name, $type, on $layers"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "LEF size [expr { double([$master getWidth]) / $dbu }] x [expr { double([$master getHeight]) / $dbu }] um"

  # arcs: an input without one must be one that the netlist never reads
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  verdict [expr { [llength $instances] > 0 }] "[llength $instances] instances of $block in [setting USER_TOP]"
  if { ![llength $instances] } {
    return
  }
  set instance [lindex $instances 0]
  lassign [arc_pins $instance] timed clocks
  set prefix "[get_full_name $instance]/"
  set bare {}
  set unread 0
  dict for {name properties} $netlist {
    if { [dict exists $timed $prefix$name] } {
      continue
    }
    if { $properties == {input unused} } {
      incr unread
    } else {
      lappend bare $name
    }
  }
  verdict [expr { ![llength $bare] }] "every port with logic behind it has a timing arc, $unread unread inputs have none[expr { [llength $bare] ? ": no arc at [some $bare]" : "" }]"
  verdict [expr { [llength $clocks] > 0 }] "clock pins of the view: [some [lmap pin $clocks { string range $pin [string length $prefix] end }]]"

  # A timing run through every copy, with the user's constraints where they
  # are given, or else clocked at the copies' own clock pins with the ports
  # that meet the copies' other pins at the clock edge.
  if { [info exists ::env(USER_SDC)] && $::env(USER_SDC) != "" } {
    read_sdc $::env(USER_SDC)
  } else {
    set index 0
    set sources {}
    foreach copy $instances {
      foreach pin [lindex [arc_pins $copy] 1] {
        create_clock -name clock$index -period [setting PERIOD] [get_pins $pin]
        foreach port [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $pin]]] {
          lappend sources [get_name $port]
        }
        incr index
      }
    }
    foreach port [all_inputs] {
      if { [get_name $port] ni $sources } {
        set_input_delay 0 -clock clock0 $port
      }
    }
    set_output_delay 0 -clock clock0 [all_outputs]
  }
  # Only that paths are found is judged. Ideal clocks without wires, and
  # clocks that stand for unrelated ones at the chip, give no slack to judge.
  set pins [get_pins -of_objects $instances]
  foreach side {max min} {
    set check [expr { $side == "max" ? "setup" : "hold" }]
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -unique_paths_to_endpoint]
    verdict [expr { [llength $paths] > 0 }] "the timer finds $check paths through the copies of $block in [llength $paths] path groups"
  }
}

proc check_constraints {} {
  read_cells
  read_design [setting NETLIST] [setting TOP]
  set found [warnings_of { read_sdc [setting SDC] }]
  verdict [expr { ![llength $found] }] "[file tail [setting SDC]] matches every object of [setting TOP][expr { [llength $found] ? ": [some $found]" : "" }]"
  verdict [expr { [llength [all_clocks]] > 0 }] "[llength [all_clocks]] clocks: [some [lmap clock [all_clocks] { get_name $clock }]]"
}

proc check_parasitics {} {
  set spef [setting SPEF]
  set file [open $spef]
  set header [read $file 2000]
  close $file
  if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $header -> unit] } {
    error "$spef gives no capacitance unit in pF"
  }
  verdict [expr { $unit == [setting C_UNIT] }] "[file tail $spef] capacitance unit $unit pF, [setting C_UNIT] at [setting CORNER]"

  read_cells
  read_design [setting NETLIST] [setting TOP]
  set found [warnings_of { read_spef $spef }]
  verdict [expr { ![llength $found] }] "[file tail $spef] names only objects of the netlist[expr { [llength $found] ? ": [some $found]" : "" }]"

  # a driver without parasitics is a miss unless its net reaches nothing
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set report [split [utl::teeStringEnd] "\n"]
  set counts [lsearch -all -inline -regexp $report {^Found \d+ }]
  if { [llength $counts] != 2 } {
    error "the annotation report has no counts"
  }
  set bare {}
  set dangling 0
  foreach line $report {
    if { ![regexp {^\s+(\S.*)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == {} } {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != {} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1 } {
      incr dangling
    } else {
      lappend bare $name
    }
  }
  regexp {^Found (\d+) partially} [lindex $counts 1] -> partial
  verdict [expr { ![llength $bare] && $partial == 0 }] "every driven net is annotated, $dangling drivers of nets that reach nothing are not[expr { [llength $bare] ? ": [some $bare]" : "" }], $partial partially"
}

if { [catch {
  switch [setting CHECK] {
    views { check_views }
    constraints { check_constraints }
    parasitics { check_parasitics }
    default { error "no check [setting CHECK]" }
  }
} message] } {
  puts "FAIL  cannot check: $message"
  exit 2
}
exit [expr { $::misses ? 1 : 0 }]
