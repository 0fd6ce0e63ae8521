source [file join [file dirname [info script]] .. squilla_fmt partitions.tcl]

# vector banks by port
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    continue
  }
  if { ![regexp {^g_context\\?\[(\d+)\\?\]\.u_mem\.(g_upper\.)?u_sram$} [$inst getName] -> port upper] } {
    utl::error FLW 970 "vector bank [$inst getName] belongs to no context"
  }
  dict set banks $port [expr { $upper == "" ? "lower" : "upper" }] $inst
}
for {set port 0} {$port < $port_count} {incr port} {
  if { ![dict exists $banks $port lower] || ![dict exists $banks $port upper] } {
    utl::error FLW 971 "context $port lacks its lower or upper bank"
  }
}
if { [dict size $banks] != $port_count } {
  utl::error FLW 972 "banks of [dict size $banks] contexts for $port_count partitions"
}

# Each port's two banks stand over its partition and face each other across
# a channel: the lower bank north in R0, its pins on its south edge, and the
# upper bank south in MX, its pins on its north edge. Only R0 and MX give
# every A_DOUT[i] and A_CLK of the two banks the same x; a bank mirrored
# about the y axis reverses its bit order.
set bank_master [[dict get $banks 0 lower] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set bank_rows [expr { ($bank_height + $row_height - 1) / $row_height }]
set north_rows 20
set channel_rows 20
set north_bottom [expr { [$core yMin] + ([$core yMax] - [$core yMin] - $bank_height) / $row_height * $row_height
  - $north_rows * $row_height }]
set south_bottom [expr { $north_bottom - ($bank_rows + $channel_rows) * $row_height }]
set south_top [expr { $south_bottom + $bank_height }]
set context_rows [expr { ($south_bottom - $port_top) / $row_height }]
if { $context_rows < 20 } {
  utl::error FLW 973 "the band leaves $context_rows rows for the contexts under the south banks"
}
utl::info FLW 974 [format "banks: south from %.2f um, north from %.2f um, %.2f um between their pin edges, %d rows of contexts under them" \
  [um $south_bottom] [um $north_bottom] [um [expr { $north_bottom - $south_top }]] $context_rows]

set halo_side [expr { 2 * $dbu }]
set escape_top [expr { [$core yMin] + (($south_top - [$core yMin] + $row_height - 1) / $row_height + 1) * $row_height }]
dict for {port pair} $banks {
  set partition [[dict get $ports $port] getBBox]
  set x [snap [expr { ([$partition xMin] + [$partition xMax] - $bank_width) / 2 - [$core xMin] }] $site_width]
  set x [expr { [$core xMin] + $x }]

  set north [dict get $pair lower]
  place_macro -macro_name [$north getName] -location [list [um $x] [um $north_bottom]] -orientation R0 -exact
  $north setPlacementStatus FIRM
  set south [dict get $pair upper]
  place_macro -macro_name [$south getName] -location [list [um $x] [um $south_bottom]] -orientation MX -exact
  $south setPlacementStatus FIRM

  # halos: the row off each pin edge stays free for the pins' escape
  create_blockage -inst [$north getName] -region [list \
    [um [expr { $x - $halo_side }]] [um [expr { $north_bottom - $row_height }]] \
    [um [expr { $x + $bank_width + $halo_side }]] [um [expr { $north_bottom + $bank_height }]]]
  create_blockage -inst [$south getName] -region [list \
    [um [expr { $x - $halo_side }]] [um $south_bottom] \
    [um [expr { $x + $bank_width + $halo_side }]] [um $escape_top]]
}

# a group of cells held to a box
proc hold_group { name box cells } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# the combinational cells between a register's D pin and the registers and
# macros that feed it
proc input_cone { inst depth } {
  set found {}
  if { $depth == 0 } {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if { [$master isBlock] || [$source findITerm CLK] != "NULL" } {
        continue
      }
      lappend found $source {*}[input_cone $source [expr { $depth - 1 }]]
    }
  }
  return $found
}

# unit of each cell, the unnamed gates by their neighbours
source [file join [file dirname [info script]] .. common cell_groups.tcl]
set members [group_members [unit_seeds]]

# The channel holds the capture stage alone: the capture registers, the bank
# multiplexer and the bank-select register, in the rows that lie within
# 50 um of both pin edges. The rest of each context stands under its south
# bank, over its partition and above its cfg stage, where its paths to the
# register file and the partition are long but keep slack.
set reach [expr { 50 * $dbu }]
set channel_bottom [expr { [$core yMin] + (($north_bottom - $reach - [$core yMin] + $row_height - 1) / $row_height) * $row_height }]
set channel_top [expr { [$core yMin] + (($south_top + $reach - [$core yMin]) / $row_height) * $row_height }]
set context_bottom [expr { $port_top + (2 + $stage_rows) * $row_height }]
for {set port 0} {$port < $port_count} {incr port} {
  set capture {}
  set context {}
  dict for {inst unit} $members {
    if { ![regexp "^g_context\\\\?\\\[$port\\\\?\\\]$" $unit] || [$inst getPlacementStatus] == "FIRM" } {
      continue
    }
    if { [regexp {\.u_context\.capture_(data|valid|last)|\.u_mem\.g_upper\.select} [$inst getName]] } {
      lappend capture $inst
    } else {
      lappend context $inst
    }
  }
  set mux {}
  foreach inst $capture {
    if { [regexp {capture_data} [$inst getName]] } {
      lappend mux {*}[input_cone $inst 3]
    }
  }
  set mux [lsort -unique $mux]
  set context [lmap inst $context { expr { $inst in $mux ? [continue] : $inst } }]
  if { [llength $capture] != 67 || [llength $mux] < 64 } {
    utl::error FLW 975 "context $port: [llength $capture] capture and select registers and [llength $mux] multiplexer cells"
  }

  set bank [[dict get $banks $port lower] getBBox]
  hold_group capture$port [list [$bank xMin] $channel_bottom [$bank xMax] $channel_top] [concat $capture $mux]
  set partition [[dict get $ports $port] getBBox]
  hold_group context$port [list [$partition xMin] $context_bottom [$partition xMax] $south_bottom] $context
  utl::info FLW 976 [format "context %d: %d capture cells in y %.2f to %.2f, %d cells in y %.2f to %.2f" \
    $port [expr { [llength $capture] + [llength $mux] }] [um $channel_bottom] [um $channel_top] \
    [llength $context] [um $context_bottom] [um $south_bottom]]
}

# the pins follow the partitions' own pins, so they are placed here
source [file join [file dirname [info script]] .. squilla_fmt pins.tcl]

# The AXI slave, register file, stream loader and divider are held to the
# rows over the north banks and the gaps between the bank columns, with the
# gates that the vote gives them. Left free, the timing-driven placer drew
# register file and loader registers into the channels, on their way to the
# contexts under the south banks (trial D0), and with their registers held
# it still drew their gates there (D1). Held to 12 rows and the gaps beside
# the north banks alone, their wires to the contexts crossed the north banks
# and left 42 gcell edges over capacity at global route (D2).
set north_top [expr { $north_bottom + $bank_height }]
set north_boxes [list [list [$core xMin] \
  [expr { [$core yMin] + (($north_top - [$core yMin] + $row_height - 1) / $row_height) * $row_height }] \
  [$core xMax] [$core yMax]]]
set edges [list [$core xMin]]
foreach port [lsort -integer [dict keys $banks]] {
  set bank [[dict get $banks $port lower] getBBox]
  lappend edges [expr { [$bank xMin] - $halo_side }] [expr { [$bank xMax] + $halo_side }]
}
lappend edges [$core xMax]
foreach {left right} $edges {
  lappend north_boxes [list $left $south_bottom $right $north_top]
}
set region [odb::dbRegion_create $block north_units]
$region setRegionType INCLUSIVE
foreach box $north_boxes {
  odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region north_units]
set count 0
dict for {inst unit} $members {
  if { [$inst getPlacementStatus] == "FIRM" || [$inst getGroup] != "NULL" } {
    continue
  }
  if { [regexp {^(u_axi|u_regs|u_loader|u_divider|u_[a-z_]+_(reset|gate|gate_ctrl))$} $unit] } {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 977 [format "north units: %d cells over the north banks and in the gaps beside them" $count]
