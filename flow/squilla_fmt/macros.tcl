source [file join [file dirname [info script]] partitions.tcl]

# vector memories by port
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {^g_context\\?\[(\d+)\\?\]} [$inst getName] -> port] } {
    dict set memories $port $inst
  }
}
if { [dict size $memories] != $port_count } {
  utl::error FLW 953 "[dict size $memories] vector memories for $port_count partitions"
}

# The strip over the partitions holds the contexts between each memory and
# its partition, and the other units along the north edge. The memories stand
# 12 rows below the core's north edge and the contexts take the rows under
# them, because the read buses and the partitions' north pins crowd those
# rows, while the other units spread along the whole edge and into the gaps
# between the memories. Rows shared by cell area (24 under the memories and
# 28 over them) gave 6% more wire and more overflow at global route.
source [file join [file dirname [info script]] .. common cell_groups.tcl]
set areas [group_areas [unit_seeds]]
set context_area [groups_area $areas {g_context*}]
set other_area [expr { [groups_area $areas *] - $context_area }]
set memory_master [[dict get $memories 0] getMaster]
set memory_width [$memory_master getWidth]
set memory_height [$memory_master getHeight]
set north_rows 12
set free_rows [expr { ([$core yMax] - $port_top - $memory_height) / $row_height }]
set context_rows [expr { $free_rows - $north_rows }]
if { $context_rows < 1 } {
  utl::error FLW 956 "the strip leaves no rows for the contexts under the memories"
}
set memory_bottom [expr { $port_top + $context_rows * $row_height }]
utl::info FLW 954 [format "strip: contexts %.0f um2 in %d rows, other units %.0f um2 in %d rows" \
  $context_area $context_rows $other_area [expr { $free_rows - $context_rows }]]

# each memory centred over its partition with its pins facing south
set halo_side [expr { 2 * $dbu }]
dict for {port inst} $memories {
  set partition [[dict get $ports $port] getBBox]
  set x [snap [expr { ([$partition xMin] + [$partition xMax] - $memory_width) / 2 - [$core xMin] }] $site_width]
  set x [expr { [$core xMin] + $x }]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $memory_bottom]] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # halo: the row under the pins stays free for their escape
  create_blockage -inst [$inst getName] -region [list \
    [um [expr { $x - $halo_side }]] [um [expr { $memory_bottom - $row_height }]] \
    [um [expr { $x + $memory_width + $halo_side }]] [um [expr { $memory_bottom + $memory_height }]]]
}

# the pins follow the partitions' own pins, so they are placed here
source [file join [file dirname [info script]] pins.tcl]
