set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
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
if { $lanes == 0 || [dict exists $tables -1] } {
  utl::error FLW 940 "symbol tables not found by lane: [dict keys $tables]"
}

set table_master [[dict get $tables 0] getMaster]
set table_width [$table_master getWidth]
set table_height [$table_master getHeight]

# A stack pitch of 32 rows leaves a channel of 120.96 - 64.36 = 56.6 um
# below each table. 40 um has failed global route in this kit, and 49 um
# still left an overflow of 82 tracks under a table's pins.
set pitch [expr { 32 * $row_height }]
set table_left [expr { [$core xMin] + (([$core dx] - $table_width) / 2 / $site_width) * $site_width }]
set table_right [expr { $table_left + $table_width }]

# The core_clk band along the north edge takes the share of the free rows
# that the core_clk domain takes of all cells, so that band and lanes fill
# alike. Free rows are the core less the tables and the side channels
# beside the stack.
source [file join [file dirname [info script]] .. common cell_groups.tcl]
set areas [group_areas [clock_seeds]]
set cell_area [groups_area $areas *]
set band_area [groups_area $areas core_clk]
if { $band_area == 0.0 } {
  utl::error FLW 941 "no cells on core_clk"
}
set stack_height [expr { $lanes * $pitch }]
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $lanes * [um $table_width] * [um $table_height]
                      - ([um [$core dx]] - [um $table_width]) * [um $stack_height] }]
set band_height [expr { $free_area * $band_area / $cell_area / [um [$core dx]] }]
set band_rows [expr { int(ceil($band_height / [um $row_height])) }]
set band_bottom [expr { [$core yMax] - $band_rows * $row_height }]
utl::info FLW 944 [format "core_clk band: %.0f of %.0f um2 of cells, %d rows (%.1f um)" \
  $band_area $cell_area $band_rows [um [expr { $band_rows * $row_height }]]]

# Stack from north to south: the outer lanes' tables on top, each sending
# its data down the side channel over its own column, and the inner lanes'
# tables nearest the lanes.
set order [lsort -integer [dict keys $tables]]
set order [concat [lindex $order 0] [lindex $order end] [lrange $order 1 end-1]]
set bottom [expr { $band_bottom - int(ceil(double($table_height + $row_height) / $row_height)) * $row_height }]

set halo_side [expr { 2 * $dbu }]
set halo_pins $row_height
set mouth [expr { 100 * $dbu }]
set stack_top [expr { $bottom + $table_height }]
foreach lane $order {
  set inst [dict get $tables $lane]
  place_macro -macro_name [$inst getName] -location [list [um $table_left] [um $bottom]] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # halo: the row under the pins stays free for their escape
  create_blockage -inst [$inst getName] -region [list \
    [um [expr { $table_left - $halo_side }]] [um [expr { $bottom - $halo_pins }]] \
    [um [expr { $table_right + $halo_side }]] [um [expr { $bottom + $table_height }]]]

  # Routes turning in from the side channels crowd the ends of the channel
  # below, so soft blockages keep the global placer out of its outer 100 um.
  set channel_bottom [expr { $bottom - $pitch + $table_height }]
  set channel_top [expr { $bottom - $halo_pins }]
  create_blockage -soft -region [list [um $table_left] [um $channel_bottom] [um [expr { $table_left + $mouth }]] [um $channel_top]]
  create_blockage -soft -region [list [um [expr { $table_right - $mouth }]] [um $channel_bottom] [um $table_right] [um $channel_top]]
  set bottom [expr { $bottom - $pitch }]
}
set stack_bottom [expr { $bottom + $table_height }]
if { $stack_bottom <= [$core yMin] } {
  utl::error FLW 943 "the table stack does not fit under the core_clk band"
}
utl::info FLW 942 [format "table stack: %s from north, x %.2f to %.2f, y %.2f to %.2f, channels %.2f um, side channels %.2f and %.2f um" \
  $order [um $table_left] [um $table_right] [um $stack_bottom] [um $stack_top] [um [expr { $pitch - $table_height }]] \
  [um [expr { $table_left - [$core xMin] }]] [um [expr { [$core xMax] - $table_right }]]]

# Side channels carry the north-south signals past the stack. Soft
# blockages keep the global placer out of them, and the legalizer and
# repair can still use them.
create_blockage -soft -region [list [um [$core xMin]] [um $stack_bottom] [um [expr { $table_left - $halo_side }]] [um $stack_top]]
create_blockage -soft -region [list [um [expr { $table_right + $halo_side }]] [um $stack_bottom] [um [$core xMax]] [um $stack_top]]
