source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# edges of the partitions and of the bank columns over them
set partition_bottom $core_y1
set partition_top $core_y0
set bank_bottom $core_y1
set bank_top $core_y0
set south_top $core_y0
set north_bottom $core_y1
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr { double([$box yMin]) / $dbu }]
  set top [expr { double([$box yMax]) / $dbu }]
  if { [$master getName] == "fmt_port" } {
    set partition_bottom [expr { min($partition_bottom, $bottom) }]
    set partition_top [expr { max($partition_top, $top) }]
    continue
  }
  set bank_bottom [expr { min($bank_bottom, $bottom) }]
  set bank_top [expr { max($bank_top, $top) }]
  if { [$inst getOrient] == "MX" } {
    set south_top [expr { max($south_top, $top) }]
    lappend columns [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]]
  } else {
    set north_bottom [expr { min($north_bottom, $bottom) }]
  }
}

# Logic stands in five bands: the output buffers' rows under the
# partitions, the contexts' rows under the south banks, the channels and
# the gaps between the bank columns, and the rows over the north banks.
# 14 groups along the thin bands and 16 along the contexts' rows keep every
# row within 140 um of a group.
set centres [spare_grid $core_x0 $core_y0 $core_x1 $partition_bottom 14 1]
lappend centres {*}[spare_grid $core_x0 $partition_top $core_x1 $bank_bottom 16 1]
lappend centres {*}[spare_grid $core_x0 $bank_top $core_x1 $core_y1 14 1]

# A channel row runs the whole core width, so a line of groups crosses the
# columns a quarter of the way from the south banks' pins: four in each
# channel, 98 um from its ends and 196 um apart, and one in each gap and at
# each end. The groups stay clear of the middle of the channel, where the
# address pins' buffers stand: a group there took one window to 73.6% (D3).
# Two more in each gap, at a sixth of the column's height from its ends,
# reach the gap rows beside the banks.
set line [expr { $south_top + 0.25 * ($north_bottom - $south_top) }]
set low [expr { $bank_bottom + ($bank_top - $bank_bottom) / 6 }]
set high [expr { $bank_top - ($bank_top - $bank_bottom) / 6 }]
set edges [list $core_x0]
foreach column [lsort -real -index 0 $columns] {
  lassign $column left right
  lappend edges $left $right
  foreach share {0.125 0.375 0.625 0.875} {
    lappend centres [list [expr { $left + $share * ($right - $left) }] $line]
  }
}
lappend edges $core_x1
foreach {left right} $edges {
  set middle [expr { ($left + $right) / 2 }]
  lappend centres [list $middle $line] [list $middle $low] [list $middle $high]
}
spare_groups $centres
