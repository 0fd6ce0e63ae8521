source [file join [file dirname [info script]] flat_design.tcl]

set misses 0
set judged 0
set label "power breakdown"
set label "power breakdown, [setting RUN] run at [setting PERIOD] ns, [setting CORNER] corner"
set dump [input_files ACTIVITY]
lassign [setting WINDOW] from_ns to_ns
if { ![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns } {
  give_up "the window '[setting WINDOW]' is not two times in ns"
}
set result [setting RESULT]
read_flat_design
read_activity $dump $from_ns $to_ns
set scene [sta::cmd_scene]

set channel [open [lindex [setting CELL_LIBERTY] 0]]
if { ![regexp {library\s*\(\s*"?([^")\s]+)} [read $channel 4096] -> cell_library] } {
  give_up "the standard-cell library has no name"
}
close $channel
puts "cells from $cell_library"

# The kit's integrated clock gates carry no Liberty flag that the timer
# shows, so they are known by name.
set gate_cells {sg13g2_lgcp_* sg13g2_slgcp_*}

# levels
set partitions {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] == "fmt_port" } {
    lappend partitions [get_full_name $cell]
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set async_pins [dict create]
foreach pin [sta::find_register_async_pins [all_clocks] rise_fall 1 0] {
  dict set async_pins [get_full_name $pin] 1
}

# instances
# Each leaf instance gets its level, its kind and its power in watts as
# internal, switching and leakage.
set names {}
set clock_cells 0
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set cell [$instance liberty_cell]
  if { $cell == "NULL" } {
    give_up "$name has no Liberty cell"
  }
  lappend names $name
  set object($name) $instance
  set path [split $name /]
  if { [llength $path] > 1 && [lsearch -exact $partitions [lindex $path 0]] >= 0 } {
    set level($name) [lindex $path 0]
    set local($name) [join [lrange $path 1 end] /]
  } else {
    set level($name) top
    set local($name) $name
  }
  set parts [lrange [sta::instance_power $instance $scene] 0 2]
  foreach part $parts {
    if { ![string is double -strict $part] } {
      give_up "the power '$parts' of $name cannot be read"
    }
  }
  set power($name) $parts

  set drives_clock 0
  set iterator [$instance pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { [$pin is_driver] && [sta::is_clock $pin] } {
      set drives_clock 1
    }
  }
  $iterator finish
  set cell_name [$cell name]
  if { [[$cell liberty_library] name] != $cell_library } {
    set kind($name) memory
  } elseif { $drives_clock } {
    incr clock_cells
    set kind($name) entry
    foreach pattern $gate_cells {
      if { [string match $pattern $cell_name] } {
        set kind($name) gate
      }
    }
    if { $kind($name) == "entry" && ([$cell is_buffer] || [$cell is_inverter]) } {
      set kind($name) tree
    }
  } elseif { [dict exists $registers $name] } {
    set kind($name) flop
  } else {
    set kind($name) logic
  }
}
puts "[llength $names] leaf instances, $clock_cells of them drive clock nets"

# clock roots
# Walks a clock pin back to its root, a port or a register output, and
# tells whether a clock gate stands on the way. A cell with several clock
# inputs, such as a clock multiplexer, is followed through its most active one.
proc clock_root { pin } {
  set net [$pin net]
  if { $net == "NULL" } {
    return [list $pin 0]
  }
  set drivers [sta::net_driver_pins $net]
  if { [llength $drivers] != 1 } {
    return [list $pin 0]
  }
  set driver [lindex $drivers 0]
  set key [get_full_name $driver]
  if { [info exists ::root_of($key)] } {
    return $::root_of($key)
  }
  set result [list $driver 0]
  if { ![$driver is_top_level_port] } {
    set instance [$driver instance]
    set name [get_full_name $instance]
    if { [lsearch -exact {gate entry tree} $::kind($name)] >= 0 && ![dict exists $::registers $name] } {
      set best ""
      set best_density -1.0
      set iterator [$instance pin_iterator]
      while { [$iterator has_next] } {
        set input [$iterator next]
        if { [$input is_load] && [sta::is_clock $input] } {
          set density [lindex [get_property $input activity] 0]
          if { $density > $best_density } {
            set best $input
            set best_density $density
          }
        }
      }
      $iterator finish
      if { $best != "" } {
        lassign [clock_root $best] source gated
        set result [list $source [expr { $gated || $::kind($name) == "gate" }]]
      }
    }
  }
  set ::root_of($key) $result
  return $result
}

proc clock_inputs { instance } {
  set pins {}
  set iterator [$instance pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { [$pin is_load] && [sta::is_clock $pin] } {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# A gate with no gate ahead of it stands at a root, as do the cells that
# make or select a clock.
set root_gates {}
foreach name $names {
  if { $kind($name) == "gate" } {
    set inputs [clock_inputs $object($name)]
    if { [llength $inputs] != 1 } {
      give_up "the clock gate $name has [llength $inputs] clock inputs"
    }
    lassign [clock_root [lindex $inputs 0]] source gated
    if { !$gated } {
      lappend root_gates $name
    }
  }
}
puts "[llength $root_gates] clock gates at roots"

# flop activity
# A flop is clocked in every cycle when its clock pin toggles at the rate
# of its root, and is a candidate for a clock gate when its output then
# changes in fewer than 1% of the cycles.
set every_cycle_share 0.99
set candidate_share 0.01
set flops {}
foreach name $names {
  if { $kind($name) != "flop" } {
    continue
  }
  lappend flops $name
  set instance $object($name)
  set every_cycle($name) 0
  set candidate($name) 0
  set output_density 0.0
  set quiet($name) {}
  set clock_pin ""
  set iterator [$instance pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    set direction [get_property $pin direction]
    if { $direction == "internal" } {
      continue
    }
    if { [$pin is_load] && [sta::is_clock $pin] } {
      set clock_pin $pin
      continue
    }
    lassign [get_property $pin activity] density duty
    if { ![string is double -strict $density] || ![string is double -strict $duty] } {
      give_up "the activity of [get_full_name $pin] cannot be read"
    }
    if { [dict exists $async_pins [get_full_name $pin]] } {
      lappend quiet($name) $pin [expr { min(1.0, max(0.0, $duty)) }]
    } else {
      lappend quiet($name) $pin 0.0
    }
    if { [$pin is_driver] } {
      set output_density [expr { $output_density + $density }]
    }
  }
  $iterator finish
  if { $clock_pin == "" } {
    continue
  }
  set clock_density [lindex [get_property $clock_pin activity] 0]
  set root_density [lindex [get_property [lindex [clock_root $clock_pin] 0] activity] 0]
  if { ![string is double -strict $clock_density] || ![string is double -strict $root_density] } {
    give_up "the clock activity of $name cannot be read"
  }
  if { $root_density > 0.0 && $clock_density >= $every_cycle_share * $root_density } {
    set every_cycle($name) 1
    if { $output_density < $candidate_share * $root_density / 2.0 } {
      set candidate($name) 1
    }
  }
}

# The timer's own totals are read before the clock-pin run changes the
# activity of the flops' pins.
set design [sta::design_power $scene]
if { [llength $design] != 24 } {
  give_up "the design power '$design' cannot be read"
}
foreach value $design {
  if { ![string is double -strict $value] } {
    give_up "the design power '$design' cannot be read"
  }
}
set timer_total [lindex $design 3]
set timer_macros [lindex $design 19]

# flop clock pins
# A flop's clock pin power is its internal power while it holds: every other
# pin still, data and output low, and the asynchronous reset at the duty of
# its run. The rest of its internal power goes to register data. The duties
# are read before any is set, because each read after a change propagates
# the activity of the whole design again.
foreach name $flops {
  foreach {pin duty} $quiet($name) {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
}
foreach name $flops {
  set clock_internal [lindex [sta::instance_power $object($name) $scene] 0]
  if { ![string is double -strict $clock_internal] } {
    give_up "the clock-pin power of $name cannot be read"
  }
  set clock_pin_power($name) $clock_internal
}

# units
# A unit is an RTL instance one level below the level's module, or two
# below a generate block, with the copies of a generate loop and of numbered
# instances summed. Cells that synthesis, repair and the tree builder added
# carry no hierarchy in their names, so each takes the unit that most of
# its loads belong to, or else that of its drivers.
proc unit_of_name { name top } {
  if { [string match spare_* $name] } {
    return spares
  }
  if { [string first . $name] < 0 && [string first \$ $name] < 0 } {
    return ""
  }
  set parts [split $name .]
  if { [llength $parts] == 1 } {
    return $top
  }
  set unit [lindex $parts 0]
  if { [regsub {\[\d+\]$} $unit {[*]} unit] && [llength $parts] > 2 } {
    append unit .[lindex $parts 1]
  }
  regsub {\d+$} $unit {*} unit
  if { [regexp {(^|\.)u_[a-z_]*(gate|gate_ctrl|reset|sync)$} $unit] || $unit == "u_divider" } {
    return "clock gates and resets"
  }
  return $unit
}

set unnamed {}
foreach name $names {
  set module [expr { $level($name) == "top" ? $::top : "fmt_port" }]
  set unit($name) [unit_of_name $local($name) $module]
  if { $unit($name) == "" && [lsearch -exact {root entry tree} $kind($name)] >= 0 } {
    set unit($name) "clock tree"
  }
  if { $unit($name) == "" } {
    lappend unnamed $name
  }
}

# leaf loads and drivers on the nets of an instance, at its own level
proc neighbours { name direction } {
  set found {}
  set iterator [$::object($name) pin_iterator]
  while { [$iterator has_next] } {
    set pin [$iterator next]
    if { ($direction == "loads" && ![$pin is_driver]) || ($direction == "drivers" && ![$pin is_load]) } {
      continue
    }
    set net [$pin net]
    if { $net == "NULL" } {
      continue
    }
    set pins [$net pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { ![$other is_leaf] } {
        continue
      }
      set other_name [get_full_name [$other instance]]
      if { $other_name == $name } {
        continue
      }
      if { ($direction == "loads" && [$other is_load]) || ($direction == "drivers" && [$other is_driver]) } {
        lappend found $other_name
      }
    }
    $pins finish
  }
  $iterator finish
  return $found
}

proc most_common { names } {
  set counts [dict create]
  foreach name $names {
    if { $::unit($name) != "" } {
      dict incr counts $::unit($name)
    }
  }
  set best ""
  set best_count 0
  foreach key [lsort [dict keys $counts]] {
    if { [dict get $counts $key] > $best_count } {
      set best $key
      set best_count [dict get $counts $key]
    }
  }
  return $best
}

# Loads are resolved ahead of their drivers, so that a chain of added cells
# takes the unit at its end.
foreach name $unnamed {
  set loads($name) [neighbours $name loads]
  set pending($name) 0
  set waiting($name) {}
}
foreach name $unnamed {
  foreach load $loads($name) {
    if { [info exists pending($load)] } {
      lappend waiting($load) $name
      incr pending($name)
    }
  }
}
set queue {}
foreach name $unnamed {
  if { $pending($name) == 0 } {
    lappend queue $name
  }
}
set resolved 0
set head 0
while { $resolved < [llength $unnamed] } {
  if { $head >= [llength $queue] } {
    # a loop of added cells, broken at its first open cell
    foreach name $unnamed {
      if { ![info exists done($name)] } {
        lappend queue $name
        break
      }
    }
  }
  set name [lindex $queue $head]
  incr head
  if { [info exists done($name)] } {
    continue
  }
  set done($name) 1
  incr resolved
  set unit($name) [most_common $loads($name)]
  foreach driver $waiting($name) {
    if { [incr pending($driver) -1] == 0 } {
      lappend queue $driver
    }
  }
}

# cells that load nothing of a unit, such as diodes and output buffers
set backward {}
foreach name $unnamed {
  if { $unit($name) == "" } {
    lappend backward $name
  }
}
set from_drivers [llength $backward]
set moved 1
while { $moved && [llength $backward] > 0 } {
  set left {}
  foreach name $backward {
    set drivers [neighbours $name drivers]
    set found [most_common $drivers]
    if { $found == "" } {
      # a net driven from a port takes the unit of its other loads
      set siblings {}
      set iterator [$::object($name) pin_iterator]
      while { [$iterator has_next] } {
        set pin [$iterator next]
        set net [$pin net]
        if { [$pin is_load] && $net != "NULL" } {
          set pins [$net pin_iterator]
          while { [$pins has_next] } {
            set other [$pins next]
            if { [$other is_leaf] && [$other is_load] } {
              lappend siblings [get_full_name [$other instance]]
            }
          }
          $pins finish
        }
      }
      $iterator finish
      set found [most_common $siblings]
    }
    if { $found == "" } {
      lappend left $name
    } else {
      set unit($name) $found
    }
  }
  set moved [expr { [llength $left] < [llength $backward] }]
  set backward $left
}

# The rest only join partition pins to the block's ports, such as the
# serializer outputs and their diodes.
foreach name $backward {
  set unit($name) "pin buffers"
}
puts [format "units: %d added cells placed by their loads, %d by their drivers, %d between pins (%s)" \
  [expr { [llength $unnamed] - $from_drivers }] [expr { $from_drivers - [llength $backward] }] [llength $backward] \
  [join [lrange $backward 0 2] ", "]]

# sums
# Every figure is kept in watts by scope, group and part, and by scope,
# unit and group.
set groups {root gates tree wires pins data logic memories}
set group_title [dict create \
  root "clock roots and entry cells" \
  gates "RTL clock gates" \
  tree "clock tree buffers and inverters" \
  wires "clock nets" \
  pins "flop clock pins" \
  data "register data" \
  logic "combinational logic" \
  memories "memories"]
set scopes [concat block top $partitions partitions]
foreach scope $scopes {
  foreach group $groups {
    set sum($scope,$group) {0.0 0.0 0.0}
  }
}

proc add { scope unit group parts } {
  set ::sum($scope,$group) [lmap total $::sum($scope,$group) part $parts { expr { $total + $part } }]
  if { ![info exists ::unit_sum($scope,$unit,$group)] } {
    set ::unit_sum($scope,$unit,$group) {0.0 0.0 0.0}
    dict set ::units $scope $unit 1
  }
  set ::unit_sum($scope,$unit,$group) [lmap total $::unit_sum($scope,$unit,$group) part $parts { expr { $total + $part } }]
}

proc add_flop_counts { scope unit name } {
  foreach count {flops every_cycle candidates} {
    if { ![info exists ::flop_count($scope,$unit,$count)] } {
      set ::flop_count($scope,$unit,$count) 0
    }
  }
  set ::candidate_pins($scope,$unit) [expr { [info exists ::candidate_pins($scope,$unit)] ? $::candidate_pins($scope,$unit) : 0.0 }]
  incr ::flop_count($scope,$unit,flops)
  if { $::every_cycle($name) } {
    incr ::flop_count($scope,$unit,every_cycle)
  }
  if { $::candidate($name) } {
    incr ::flop_count($scope,$unit,candidates)
    set ::candidate_pins($scope,$unit) [expr { $::candidate_pins($scope,$unit) + $::clock_pin_power($name) }]
  }
}

set units [dict create]
foreach name $names {
  lassign $power($name) internal switching leakage
  switch $kind($name) {
    memory {
      set shares [list memories [list $internal $switching $leakage]]
    }
    flop {
      set clock_internal $clock_pin_power($name)
      set shares [list pins [list $clock_internal 0.0 0.0] \
        data [list [expr { $internal - $clock_internal }] $switching $leakage]]
    }
    logic {
      set shares [list logic [list $internal $switching $leakage]]
    }
    default {
      set group [dict get {entry root gate gates tree tree} $kind($name)]
      if { [lsearch -exact $root_gates $name] >= 0 } {
        set group root
      }
      set shares [list $group [list $internal 0.0 $leakage] wires [list 0.0 $switching 0.0]]
    }
  }
  set own_scopes [list block $level($name)]
  if { $level($name) != "top" } {
    lappend own_scopes partitions
  }
  foreach scope $own_scopes {
    foreach {group parts} $shares {
      add $scope $unit($name) $group $parts
    }
    if { $kind($name) == "flop" } {
      add_flop_counts $scope $unit($name) $name
    }
  }
}

proc total_of { scope {members {}} } {
  if { $members == "" } {
    set members $::groups
  }
  set total {0.0 0.0 0.0}
  foreach group $members {
    set total [lmap sum $total part $::sum($scope,$group) { expr { $sum + $part } }]
  }
  return $total
}

# a value that rounds to zero is shown as zero, not as -0.000
proc milliwatts { parts } {
  return [lmap part $parts { expr { abs($part) < 5e-7 ? 0.0 : $part * 1e3 } }]
}

proc sum_of { parts } {
  return [expr { [lindex $parts 0] + [lindex $parts 1] + [lindex $parts 2] }]
}

# totals against the timer's own report
set block_total [sum_of [total_of block]]
set block_cells [sum_of [total_of block {root gates tree wires pins data logic}]]
set block_memories [sum_of [total_of block memories]]
judge [expr { abs($block_total - $timer_total) <= 0.005 * $timer_total }] \
  [format "groups add up to %.3f mW, the timer's total %.3f mW" [expr { $block_total * 1e3 }] [expr { $timer_total * 1e3 }]]
judge [expr { abs($block_memories - $timer_macros) <= 0.005 * max($timer_macros, 1e-9) }] \
  [format "memories %.3f mW, the timer's macros %.3f mW" [expr { $block_memories * 1e3 }] [expr { $timer_macros * 1e3 }]]
set level_total 0.0
foreach scope [concat top $partitions] {
  set level_total [expr { $level_total + [sum_of [total_of $scope]] }]
}
judge [expr { abs($level_total - $block_total) <= 0.005 * $block_total }] \
  [format "the top and its partitions add up to %.3f mW of %.3f mW" [expr { $level_total * 1e3 }] [expr { $block_total * 1e3 }]]
foreach scope $scopes {
  set unit_total 0.0
  foreach unit_name [dict keys [dict get $units $scope]] {
    foreach group $groups {
      if { [info exists unit_sum($scope,$unit_name,$group)] } {
        set unit_total [expr { $unit_total + [sum_of $unit_sum($scope,$unit_name,$group)] }]
      }
    }
  }
  set scope_total [sum_of [total_of $scope]]
  judge [expr { abs($unit_total - $scope_total) <= 0.005 * $scope_total }] \
    [format "%s units add up to %.3f mW of %.3f mW" $scope [expr { $unit_total * 1e3 }] [expr { $scope_total * 1e3 }]]
}
set data_internal [lindex $sum(block,data) 0]
judge [expr { $data_internal >= 0.0 }] \
  [format "register data keeps %.3f mW of internal power after the clock pins" [expr { $data_internal * 1e3 }]]
puts [format "standard cells %.3f mW, memories %.3f mW, block %.3f mW" \
  [expr { $block_cells * 1e3 }] [expr { $block_memories * 1e3 }] [expr { $block_total * 1e3 }]]

# report
set scope_title [dict create block "block ($top with its partitions)" top "top without its partitions" \
  partitions "partitions u_port0 to u_port3, summed"]
foreach partition $partitions {
  dict set scope_title $partition "partition $partition"
}
set csv [open $result.csv w]
puts $csv "run,corner,period_ns,scope,table,item,switching_mw,internal_mw,leakage_mw,total_mw,clock_network_mw,clock_pins_mw,register_data_mw,logic_mw,memories_mw,flops,every_cycle,candidates,candidate_clock_pins_mw"
set text [open $result.txt w]
puts $text "Power breakdown of the [setting RUN] run, [format %.3f $from_ns] to [format %.3f $to_ns] ns, core period [setting PERIOD] ns,\
  [setting CORNER] corner ([file tail [lindex [setting CELL_LIBERTY] 0]]), in mW"
set prefix "[setting RUN],[setting CORNER],[setting PERIOD]"
set clock_groups {root gates tree wires}
foreach scope $scopes {
  puts $text "\n[dict get $scope_title $scope]\n"
  puts $text [format "%-34s %10s %10s %10s %10s %7s" group switching internal leakage total share]
  set scope_total [sum_of [total_of $scope]]
  set rows {}
  foreach group $groups {
    lappend rows [dict get $group_title $group] $sum($scope,$group)
    if { $group == "wires" } {
      lappend rows "clock network" [total_of $scope $clock_groups]
    }
  }
  lappend rows "standard cells" [total_of $scope {root gates tree wires pins data logic}] total [total_of $scope]
  foreach {title parts} $rows {
    set milli [milliwatts $parts]
    set total [expr { [sum_of $parts] * 1e3 }]
    puts $text [format "%-34s %10.3f %10.3f %10.3f %10.3f %6.1f%%" $title \
      [lindex $milli 1] [lindex $milli 0] [lindex $milli 2] $total \
      [expr { 100.0 * $total / max($scope_total * 1e3, 1e-12) }]]
    puts $csv [format "%s,%s,group,%s,%.6f,%.6f,%.6f,%.6f,,,,,,,,," $prefix $scope $title \
      [lindex $milli 1] [lindex $milli 0] [lindex $milli 2] $total]
  }

  puts $text ""
  puts $text [format "%-34s %9s %9s %9s %9s %9s %9s %6s %6s %6s %9s" unit total clock pins data logic memories \
    flops clocked cand cand_mW]
  set order {}
  foreach unit_name [dict keys [dict get $units $scope]] {
    set unit_parts {0.0 0.0 0.0}
    foreach group $groups {
      if { [info exists unit_sum($scope,$unit_name,$group)] } {
        set unit_parts [lmap total $unit_parts part $unit_sum($scope,$unit_name,$group) { expr { $total + $part } }]
      }
    }
    lappend order [list $unit_name [sum_of $unit_parts] $unit_parts]
  }
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry unit_name unit_total unit_parts
    set columns {}
    foreach members [list $clock_groups pins data logic memories] {
      set value 0.0
      foreach group $members {
        if { [info exists unit_sum($scope,$unit_name,$group)] } {
          set value [expr { $value + [sum_of $unit_sum($scope,$unit_name,$group)] }]
        }
      }
      lappend columns [lindex [milliwatts [list $value]] 0]
    }
    set counts {}
    foreach count {flops every_cycle candidates} {
      lappend counts [expr { [info exists flop_count($scope,$unit_name,$count)] ? $flop_count($scope,$unit_name,$count) : 0 }]
    }
    set pins_mw [expr { [info exists candidate_pins($scope,$unit_name)] ? $candidate_pins($scope,$unit_name) * 1e3 : 0.0 }]
    puts $text [format "%-34s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %6d %6d %6d %9.3f" $unit_name [expr { $unit_total * 1e3 }] \
      {*}$columns {*}$counts $pins_mw]
    set milli [milliwatts $unit_parts]
    puts $csv [format "%s,%s,unit,\"%s\",%.6f,%.6f,%.6f,%.6f,%.6f,%.6f,%.6f,%.6f,%.6f,%d,%d,%d,%.6f" $prefix $scope $unit_name \
      [lindex $milli 1] [lindex $milli 0] [lindex $milli 2] [expr { $unit_total * 1e3 }] {*}$columns {*}$counts $pins_mw]
  }
}
puts $text "\nclock: roots, gates, tree and clock nets; pins: the flops' clock pins; data: register data;\
  clocked: flops clocked in every cycle of their root; cand: of those, flops whose output changes in fewer\
  than 1% of the cycles, and cand_mW their clock-pin power."
close $csv
close $text

# summary
foreach scope $scopes {
  set line [format "%-10s total %8.3f mW" $scope [expr { [sum_of [total_of $scope]] * 1e3 }]]
  foreach group $groups {
    append line [format ", %s %.3f" $group [expr { [sum_of $sum($scope,$group)] * 1e3 }]]
  }
  puts $line
}
foreach scope $scopes {
  set counts {0 0 0}
  set pins_w 0.0
  foreach unit_name [dict keys [dict get $units $scope]] {
    set counts [lmap total $counts count {flops every_cycle candidates} {
      expr { $total + ([info exists flop_count($scope,$unit_name,$count)] ? $flop_count($scope,$unit_name,$count) : 0) }
    }]
    if { [info exists candidate_pins($scope,$unit_name)] } {
      set pins_w [expr { $pins_w + $candidate_pins($scope,$unit_name) }]
    }
  }
  puts [format "%-10s flops %d, clocked in every cycle %d, gating candidates %d with %.3f mW at their clock pins" \
    $scope {*}$counts [expr { $pins_w * 1e3 }]]
}
puts "wrote $result.csv and $result.txt"

# Exit 1 is a miss, and 2 a run that could not judge.
if { $misses > 0 } {
  puts "FAIL  $label: $misses of $judged checks"
  exit 1
}
puts "PASS  $label"
exit 0
