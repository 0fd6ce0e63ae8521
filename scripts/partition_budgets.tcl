source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set label "partition budgets of $::env(BUDGET_LEVEL) at $::env(BUDGET_GRADE) MHz"

proc give_up { text } {
  puts "FAIL  $::label: cannot run, $text"
  exit 2
}

# layout and parasitics
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
  }
}
read_parasitics

# constraints
# The level's own constraints at the grade, with the budgets left out, so
# that the arrivals and required times come from the whole paths. Their port
# delays stand at the mean arrival of the built tree, and their loads are
# timed only once the parasitics are read again.
set ::clock_tree_built 1
set ::whole_paths 1
foreach file $::env(BUDGET_SDC) {
  if { [catch { read_sdc $file } message] } {
    give_up "the constraints $file cannot be read: $message"
  }
}
read_parasitics
set_propagated_clock [all_clocks]

# budgets
# The table that the top's constraints read must give each budget exactly as
# the partition's own constraints, against which it was signed off, set it
# at its ports. Those are read in an interpreter of their own that records
# the port delays and bounds.
if { ![array exists ::partition_budget] } {
  give_up "the constraints set no partition budgets"
}
proc partition_bounds { file } {
  set child [interp create]
  $child eval {
    set ::grade_period 10.0
    set ::found {}
    proc unknown { args } { return {} }
    proc source { args } {}
    proc get_ports { patterns } { return [list ports $patterns] }
    proc at_mean_arrival { clock } { return [list -clock $clock] }
    proc record { kind arguments } {
      if { $kind == "max_delay" } {
        set value [lindex $arguments 0]
        set at [lsearch -exact $arguments -from]
        if { $at < 0 } {
          return
        }
        set objects [lindex $arguments [expr { $at + 1 }]]
      } else {
        set at [lsearch -exact $arguments -max]
        if { $at < 0 } {
          return
        }
        set value [lindex $arguments [expr { $at + 1 }]]
        set objects [lindex $arguments end]
      }
      if { [lindex $objects 0] == "ports" } {
        lappend ::found [list $kind $value [lindex $objects 1]]
      }
    }
    proc set_input_delay { args } { record input $args }
    proc set_output_delay { args } { record output $args }
    proc set_max_delay { args } { record max_delay $args }
  }
  if { [catch { open $file } channel] } {
    interp delete $child
    give_up "the partition's constraints $file cannot be read: $channel"
  }
  set text [read $channel]
  close $channel
  if { [catch { $child eval $text } message] } {
    interp delete $child
    give_up "the partition's constraints $file cannot be read: $message"
  }
  set found [$child eval { set ::found }]
  interp delete $child
  return $found
}

proc budget_name { kind pattern } {
  switch -glob -- "$kind $pattern" {
    "input link_*" - "input cfg_*" { return link_input }
    "output link_*" - "output cfg_*" { return link_output }
    "output ser_*" { return serializer_output }
    "input scan_in*" { return scan_input }
    "output scan_out*" { return scan_output }
    "max_delay rst_n" { return reset }
  }
  return ""
}

set seen {}
foreach bound [partition_bounds $::env(PARTITION_SDC)] {
  lassign $bound kind value patterns
  foreach pattern $patterns {
    set name [budget_name $kind $pattern]
    if { $name == "" } {
      continue
    }
    if { ![info exists ::partition_budget($name)] } {
      give_up "the top's table has no budget $name"
    }
    if { abs($value - $::partition_budget($name)) > 1e-6 } {
      give_up "the top's table gives $name as $::partition_budget($name) ns, the partition's constraints $value ns ($pattern)"
    }
    dict set seen $name 1
  }
}
foreach name [lsort [array names ::partition_budget]] {
  if { ![dict exists $seen $name] } {
    give_up "the partition's constraints set no budget $name"
  }
}

# timing at the slow corner
source /opt/signoff/sdc.tcl

# time of a clock's rising edge at a pin, late
proc clock_at { pin clock } {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    give_up "no arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

# output delay of a block pin, as its worst path reads it
proc output_delay { port } {
  with_output_to_variable text [list report_checks -to $port -scene slow -path_delay max -digits 6]
  if { ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> delay] } {
    give_up "no output delay at [get_full_name $port]"
  }
  return [expr { -$delay }]
}

proc timed { value what } {
  if { ![string is double -strict $value] || $value == "INF" || $value == "-INF" } {
    give_up "no timed $what"
  }
  return $value
}

# Inputs: the top's arrival at a partition pin after the mean register
# arrival of the pin's root, or after the block pin for rst_n. Outputs: the
# time from the top's required time at the pin to the next edge at that
# mean, which counts the top's route, its capture setup and uncertainty.
# Serializer outputs: the port clock's route from the block pin to the
# partition pin and the data's route back to the block pin. A chain counts
# from its own root, port_clk for partition chains 0 to 11 and core_clk for
# the rest; the top has no register on a port clock, whose mean is then its
# edge at the block pin.
proc worst { values what } {
  if { [llength $values] == 0 } {
    give_up "no pin for $what"
  }
  return [tcl::mathfunc::max {*}$values]
}

set misses 0
proc judge { partition what value budget } {
  set verdict PASS
  if { $value > $budget } {
    set verdict FAIL
    incr ::misses
  }
  puts [format "BUDGET %s %-20s %7.3f ns  budget %5.3f ns  %s" $partition $what $value $budget $verdict]
}

foreach clock {core_clk port_clk0 port_clk1 port_clk2 port_clk3} {
  set mean($clock) [mean_clock_arrival $clock slow]
  set period($clock) [get_property [get_clocks $clock] period]
}
puts [format "BUDGET core_clk period %.3f ns, mean register arrival at the top %.3f ns" $period(core_clk) \
  $mean(core_clk)]

foreach port {0 1 2 3} {
  set partition u_port$port
  if { [llength [get_cells -quiet $partition]] != 1 } {
    give_up "no partition $partition"
  }
  foreach name {link_inputs link_outputs scan_inputs scan_outputs serializer} {
    set $name {}
  }
  set clock_delay [expr { [clock_at [get_pins $partition/port_clk] port_clk$port] \
    - [clock_at [get_ports port_clk$port] port_clk$port] }]

  foreach pin [get_pins $partition/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if { [regexp {^(link|cfg)_} $name] } {
      set chain_root core_clk
      set class link
    } elseif { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> way chain] } {
      set chain_root [expr { $chain < 12 ? "port_clk$port" : "core_clk" }]
      set class scan
    } elseif { [regexp {^ser_} $name] } {
      regsub {^ser_} $name "ser${port}_" block_name
      set block_pin [get_ports -quiet $block_name]
      if { [llength $block_pin] == 0 } {
        give_up "no block pin $block_name for [get_full_name $pin]"
      }
      set leave [timed [get_property $block_pin arrival_max] "arrival at $block_name"]
      set reach [timed [get_property $pin arrival_max] "arrival at [get_full_name $pin]"]
      lappend serializer [expr { $clock_delay + $leave - $reach }]
      continue
    } else {
      continue
    }
    set arrival [timed [get_property $pin arrival_max] "arrival at [get_full_name $pin]"]
    if { $direction == "input" } {
      lappend ${class}_inputs [expr { $arrival - $mean($chain_root) }]
    } else {
      set slack [timed [get_property $pin slack_max] "required time at [get_full_name $pin]"]
      lappend ${class}_outputs [expr { $mean($chain_root) + $period($chain_root) - ($arrival + $slack) }]
    }
  }
  set reset [timed [get_property [get_pins $partition/rst_n] arrival_max] "arrival at $partition/rst_n"]

  judge $partition "link inputs" [worst $link_inputs "$partition link inputs"] $::partition_budget(link_input)
  judge $partition "link outputs" [worst $link_outputs "$partition link outputs"] $::partition_budget(link_output)
  judge $partition "serializer outputs" [worst $serializer "$partition serializer outputs"] \
    [expr { $::partition_budget(serializer_output) - [output_delay [get_ports ser${port}_data\[0\]]] }]
  judge $partition "scan inputs" [worst $scan_inputs "$partition scan inputs"] $::partition_budget(scan_input)
  judge $partition "scan outputs" [worst $scan_outputs "$partition scan outputs"] $::partition_budget(scan_output)
  judge $partition "rst_n" $reset $::partition_budget(reset)
}

if { $misses > 0 } {
  puts "FAIL  $label: $misses arrivals beyond their budgets"
  exit 1
}
puts "PASS  $label"
