set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set middle [expr { $core_left + $core_width / 2 }]

proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

source [file join [file dirname [info script]] .. common edge_pins.tcl]

# north edge: link to the west of core_clk and configuration to the east,
# with the chain ports beside core_clk, under the middle of the memory above
# and its control pins, where the top's root and chains come down
place_edge [concat [ports link_*] [ports rst_n]] north [expr { $core_left + 10 }] [expr { $middle - 100 }]
place_edge [ports scan_in*] north [expr { $middle - 96 }] [expr { $middle - 4 }]
place_edge [list core_clk] north [expr { $middle - 1 }] [expr { $middle + 1 }]
place_edge [concat [ports test_mode] [ports scan_en] [ports scan_out*]] north [expr { $middle + 4 }] [expr { $middle + 96 }]
place_edge [ports cfg_*] north [expr { $middle + 100 }] [expr { $core_left + $core_width - 10 }]

# south edge: each lane's data and mask bits interleaved under its column,
# bit 0 to the west, and port_clk in the middle
set lanes [expr { [llength [ports ser_data*]] / 40 }]
set column [expr { $core_width / $lanes }]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  for {set bit [expr { 40 * $lane }]} {$bit < 40 * ($lane + 1)} {incr bit} {
    lappend pins "ser_data\[$bit\]" "ser_mask\[$bit\]"
  }
  set x0 [expr { $core_left + $lane * $column + 3 }]
  place_edge $pins south $x0 [expr { $x0 + $column - 6 }]
}
place_edge [list port_clk] south [expr { $middle - 1 }] [expr { $middle + 1 }]

# root gates beside their clock pins
source [file join [file dirname [info script]] .. common root_gates.tcl]
place_root_gates {core_clk port_clk}
