source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# edges of the partitions and of the memories over them
set partition_bottom $core_y1
set partition_top $core_y0
set memory_bottom $core_y1
set memory_top $core_y0
set memories {}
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
  } else {
    set memory_bottom [expr { min($memory_bottom, $bottom) }]
    set memory_top [expr { max($memory_top, $top) }]
    lappend memories [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]]
  }
}

# The rows that hold logic lie in four bands: the output buffers' rows
# under the partitions, the rows between the partitions and the memories,
# the gaps beside the memories, and the rows over them. 13 groups along
# the thin bands and 16 along the one under the memories keep every row
# within 140 um of a group.
set centres [spare_grid $core_x0 $core_y0 $core_x1 $partition_bottom 13 1]
lappend centres {*}[spare_grid $core_x0 $partition_top $core_x1 $memory_bottom 16 1]
lappend centres {*}[spare_grid $core_x0 $memory_top $core_x1 $core_y1 13 1]

# one group in each gap beside a memory
set edges [list $core_x0]
foreach memory [lsort -real -index 0 $memories] {
  lappend edges {*}$memory
}
lappend edges $core_x1
foreach {left right} $edges {
  lappend centres [list [expr { ($left + $right) / 2 }] [expr { ($memory_bottom + $memory_top) / 2 }]]
}
spare_groups $centres
