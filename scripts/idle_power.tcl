source [file join [file dirname [info script]] flat_design.tcl]

set misses 0
set judged 0
set label "idle power"
set label "idle power, [setting RUN] run at [setting PERIOD] ns"
set dump [input_files ACTIVITY]
lassign [setting WINDOW] from_ns to_ns
if { ![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns } {
  give_up "the window '[setting WINDOW]' is not two times in ns"
}
read_flat_design
read_activity $dump $from_ns $to_ns

# power
report_power -digits 4
set channel [open [lindex [setting CELL_LIBERTY] 0]]
if { ![regexp {library\s*\(\s*"?([^")\s]+)} [read $channel 4096] -> cell_library] } {
  give_up "the standard-cell library has no name"
}
close $channel
foreach group {cells macros spares} {
  set power($group) {0.0 0.0 0.0 0.0}
}
set spares 0
set partition_w [dict create]
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] == "fmt_port" } {
    dict set partition_w [get_full_name $cell] 0.0
  }
}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if { $cell == "NULL" } {
    give_up "[get_full_name $instance] has no Liberty cell"
  }
  set group macros
  if { [[$cell liberty_library] name] == $cell_library } {
    set group cells
  }
  set parts [sta::instance_power $instance [sta::cmd_scene]]
  set power($group) [lmap sum $power($group) part $parts {
    expr { $sum + $part }
  }]
  set path [split [get_full_name $instance] /]
  if { $group == "cells" && [string match spare_* [lindex $path end]] } {
    incr spares
    set power(spares) [lmap sum $power(spares) part $parts {
      expr { $sum + $part }
    }]
  }
  set partition [lindex $path 0]
  if { $group == "cells" && [dict exists $partition_w $partition] } {
    dict set partition_w $partition [expr { [dict get $partition_w $partition] + [lindex $parts 3] }]
  }
}
lassign [lmap part $power(cells) { expr { $part * 1e3 } }] internal switching leakage cells_mw
set macros_mw [expr { [lindex $power(macros) 3] * 1e3 }]
if { ![string is double -strict $cells_mw] || $cells_mw <= 0.0 } {
  give_up "the standard-cell power '$cells_mw' cannot be used"
}
puts [format "standard-cell power %.3f mW: internal %.3f, switching %.3f, leakage %.3f (macros %.3f mW, left out)" \
  $cells_mw $internal $switching $leakage $macros_mw]

# Spare cells for metal-only changes have every input tied, so they draw
# leakage alone. They are part of the standard-cell power above.
lassign [lmap part $power(spares) { expr { $part * 1e6 } }] spare_internal spare_switching spare_leakage spare_uw
if { $spares == 0 } {
  puts "spare cells: none in the netlists"
} else {
  puts [format "spare cells %d, %.3f uW: leakage %.3f (%.1f%% of the cells' leakage), internal and switching %.3f,\
    %.3f%% of the standard-cell power" $spares $spare_uw $spare_leakage [expr { 0.1 * $spare_leakage / max($leakage, 1e-9) }] \
    [expr { $spare_internal + $spare_switching }] [expr { 0.1 * $spare_uw / $cells_mw }]]
}

# per level
# Sign-off counts each partition at the top by its own run, so a partition's
# figure here compares with its own sign-off figure less its tables.
set top_w [expr { [lindex $power(cells) 3] }]
dict for {partition watts} $partition_w {
  puts [format "%s standard cells %.3f mW" $partition [expr { $watts * 1e3 }]]
  set top_w [expr { $top_w - $watts }]
}
puts [format "top standard cells %.3f mW" [expr { $top_w * 1e3 }]]
set result [open [setting RESULT] w]
puts $result [format "standard_cell_mw %.6f" $cells_mw]
close $result

# idle against full load
if { [info exists ::env(FULL_LOAD)] && $::env(FULL_LOAD) != "" } {
  set limit [setting LIMIT]
  if { ![string is double -strict $limit] } {
    give_up "the limit '$limit' is not a number"
  }
  set channel [open [input_files FULL_LOAD] r]
  set text [read $channel]
  close $channel
  if { ![regexp {standard_cell_mw\s+(\S+)} $text -> full_mw] || ![string is double -strict $full_mw] || $full_mw <= 0.0 } {
    give_up "the full-load power cannot be read from [setting FULL_LOAD]"
  }
  set ratio [expr { $cells_mw / $full_mw }]
  judge [expr { $ratio <= $limit }] [format "idle %.3f mW against full load %.3f mW is %.1f%%, limit %.1f%%" \
    $cells_mw $full_mw [expr { 100.0 * $ratio }] [expr { 100.0 * $limit }]]
}

# Exit 1 is a miss, and 2 a run that could not judge.
if { $misses > 0 } {
  puts "FAIL  $label: $misses of $judged checks"
  exit 1
}
puts "PASS  $label"
exit 0
