# The cells of a 50 um square are moved 50 um west, onto the cells of the
# square beside it, so that one window holds both squares' cells. The pair
# is the one with the most cell area among squares that no macro touches,
# so that the case does not rest on where the placer put the band.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set size [expr { 50 * $dbu }]
set columns [expr { ([$core xMax] - [$core xMin]) / $size }]
set rows [expr { ([$core yMax] - [$core yMin]) / $size }]

# cell area of each square on the measure's 50 um grid
set blocked {}
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    for {set i [expr { max(0, ([$box xMin] - [$core xMin]) / $size) }]} \
      {$i <= min($columns - 1, ([$box xMax] - [$core xMin]) / $size)} {incr i} {
      for {set j [expr { max(0, ([$box yMin] - [$core yMin]) / $size) }]} \
        {$j <= min($rows - 1, ([$box yMax] - [$core yMin]) / $size)} {incr j} {
        dict set blocked $i,$j 1
      }
    }
    continue
  }
  if { [$master getType] == "CORE_SPACER" || ![$inst isPlaced] || [$inst isFixed] } {
    continue
  }
  set i [expr { (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $size }]
  set j [expr { (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $size }]
  if { $i < 0 || $i >= $columns || $j < 0 || $j >= $rows } {
    continue
  }
  set cell [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set area($i,$j) [expr { [info exists area($i,$j)] ? $area($i,$j) + $cell : $cell }]
}

# densest free pair in a row
set best {}
set most 0.0
for {set i 0} {$i < $columns - 1} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set east [expr { $i + 1 }]
    if { [dict exists $blocked $i,$j] || [dict exists $blocked $east,$j]
         || ![info exists area($i,$j)] || ![info exists area($east,$j)] } {
      continue
    }
    if { $area($i,$j) + $area($east,$j) > $most } {
      set most [expr { $area($i,$j) + $area($east,$j) }]
      set best [list $i $j]
    }
  }
}
if { $best == {} } {
  puts "no pair of free squares holds cells"
  exit 3
}
lassign $best i j
set west [expr { [$core xMin] + $i * $size }]
set south [expr { [$core yMin] + $j * $size }]
set east [expr { $west + $size }]

set moved 0
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_SPACER" || ![$inst isPlaced] || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x < $east || $x >= $east + $size || $y < $south || $y >= $south + $size } {
    continue
  }
  lassign [$inst getLocation] left bottom
  $inst setLocation [expr { $left - $size }] $bottom
  incr moved
  set total [expr { $total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
puts [format "moved %d cells, %.0f um2, onto %.2f %.2f to %.2f %.2f um, which held %.0f um2" $moved $total \
  [expr { double($west) / $dbu }] [expr { double($south) / $dbu }] \
  [expr { double($east) / $dbu }] [expr { double($south + $size) / $dbu }] [expr { $most - $total }]]
write_db $::env(CASE_OUTPUT)
