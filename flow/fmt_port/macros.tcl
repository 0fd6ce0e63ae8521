set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# lane of an instance from its hierarchy, -1 outside the lanes
proc lane_of { name } {
  if { [regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane] } {
    return $lane
  }
  return -1
}

# symbol tables by lane
set tables {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_64x64_c2_bm_bist" } {
    dict set tables [lane_of [$inst getName]] $inst
  }
}
set lanes [dict size $tables]
if { $lanes != 4 || [dict exists $tables -1] } {
  utl::error FLW 940 "four symbol tables by lane expected, found lanes [dict keys $tables]"
}

# The tables stand turned, 64.36 um wide and 784.48 um tall. R90 puts the
# pins on the east edge and R270 on the west edge.
set table_master [[dict get $tables 0] getMaster]
set table_width [$table_master getHeight]
set table_height [$table_master getWidth]

# The core_clk band along the north edge takes the share of the free area
# that the core_clk domain takes of all cells, so that band and lanes fill
# alike.
source [file join [file dirname [info script]] .. common cell_groups.tcl]
set areas [group_areas [clock_seeds]]
set cell_area [groups_area $areas *]
set band_area [groups_area $areas core_clk]
if { $band_area == 0.0 } {
  utl::error FLW 941 "no cells on core_clk"
}
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $lanes * [um $table_width] * [um $table_height] }]
set band_height [expr { $free_area * $band_area / $cell_area / [um [$core dx]] }]
set band_rows [expr { int(ceil($band_height / [um $row_height])) }]
set band_bottom [expr { [$core yMax] - $band_rows * $row_height }]
utl::info FLW 944 [format "core_clk band: %.0f of %.0f um2 of cells, %d rows (%.1f um)" \
  $band_area $cell_area $band_rows [um [expr { $band_rows * $row_height }]]]

# The tables stand in two pairs under the band, one row below it, each pair
# an R270 table (lanes 0 and 2) and an R90 table (lanes 1 and 3) back to back
# with the pins facing out. Every table keeps a pin channel of its own for
# its address, write and capture registers: one table's 202 nets overflowed
# a 49 um channel, and two tables on one 57 um channel would need about
# 42 um each. The pairs stand at a quarter and three quarters of the width,
# so that each lane's table, its pin channel and a strip of about 95 um
# beside it lie in the quarter of the width that holds its serializer pins.
# Closed up into one block in the middle, the pairs left lanes 1 and 2 no
# strip of their own, and lane 2 went round its table to the east.
set channel [dbu 57.6]
set table_top [expr { $band_bottom - $row_height }]
set table_bottom [expr { ([$core yMin] + ($table_top - $table_height - [$core yMin]) / $row_height * $row_height) }]
if { $table_bottom <= [$core yMin] + 20 * $row_height } {
  utl::error FLW 943 "the tables leave fewer than 20 rows under them"
}

# The gap between the backs puts each table's pins on Metal2 tracks, which
# lie every 0.48 um from x = 0: an R270 table's pins run 0 to 0.26 um from
# its west edge and an R90 table's 0.26 um to 0 from its east edge, so the
# pins of a pair stand 2 x 64.36 - 0.26 um + gap apart, 272 tracks.
set track [dbu 0.48]
set gap [dbu 2.10]
set pin_reach [dbu 0.13]
set halo_pins [dbu 3.84]
set table_ends [expr { $table_bottom + ($table_height + $row_height - 1) / $row_height * $row_height }]

set placed {}
foreach {west east} {0 1 2 3} pair {0 1} {
  set back [expr { [$core xMin] + (2 * $pair + 1) * [$core dx] / 4 }]
  set west_left [expr { round($back - $gap / 2.0 - $table_width) }]
  set west_left [expr { ($west_left + $pin_reach + $track / 2) / $track * $track - $pin_reach }]
  set east_left [expr { $west_left + $table_width + $gap }]
  foreach lane [list $west $east] orient {R270 R90} left [list $west_left $east_left] {
    set inst [dict get $tables $lane]
    place_macro -macro_name [$inst getName] -location [list [um $left] [um $table_bottom]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set right [expr { $left + $table_width }]
    lappend placed [list $lane $orient $left $right]

    # The keep-out runs out past the pin edge so that the pins escape, and
    # to the middle of the gap on the back.
    if { $orient == "R270" } {
      set x0 [expr { $left - $halo_pins }]
      set x1 [expr { $right + $gap / 2 }]
    } else {
      set x0 [expr { $left - $gap / 2 }]
      set x1 [expr { $right + $halo_pins }]
    }
    create_blockage -inst [$inst getName] -region [list [um $x0] [um $table_bottom] [um $x1] [um $table_ends]]
  }
}
set placed [lsort -integer -index 2 $placed]
if { [lindex $placed 0 2] - $channel < [$core xMin] || [lindex $placed end 3] + $channel > [$core xMax] } {
  utl::error FLW 945 "the outer pin channels do not fit in the core"
}
foreach entry $placed {
  lassign $entry lane orient left right
  utl::info FLW 942 [format "table of lane %d %s at x %.2f to %.2f, y %.2f to %.2f" \
    $lane $orient [um $left] [um $right] [um $table_bottom] [um [expr { $table_bottom + $table_height }]]]
}

# Local density of the lanes
# The lanes fill the strips beside the tables, the pin channels and the rows
# below alike, at the density that the band takes: their cells, grown by 18%
# for the tree and repairs, over that area. The floorplan check holds every
# one of these areas of the placed partition within 10 points of the whole.
set keep_out 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keep_out [expr { $keep_out + [um [$box dx]] * [um [$box dy]] }]
}
set lane_area [expr { [um [$core dx]] * [um [expr { $band_bottom - [$core yMin] }]] - $keep_out }]
set lane_density [expr { 100.0 * 1.18 * ($cell_area - $band_area) / $lane_area }]
if { $lane_density > 100.0 * $::env(PLACE_DENSITY) } {
  utl::error FLW 946 [format "the lanes need %.0f%% beside and below the tables, over the placement density" $lane_density]
}
utl::info FLW 946 [format "lanes: %.0f um2 of cells grown by 18%% over %.0f um2 beside and below the tables, %.0f%% (band %.0f%%)" \
  [expr { $cell_area - $band_area }] $lane_area $lane_density \
  [expr { 100.0 * 1.18 * $band_area / ([um [$core dx]] * [um [expr { [$core yMax] - $band_bottom }]]) }]]
