# The cells of a 50 um square in the band are moved 50 um west, onto the
# cells of the square beside it, so that one window holds both squares' cells.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set size [expr { 50 * $dbu }]

# squares on the measure's 50 um grid, in the middle of the core and 100 to
# 150 um under its north edge
set west [expr { [$core xMin] + (([$core xMin] + [$core xMax]) / 2 - [$core xMin]) / $size * $size }]
set south [expr { [$core yMin] + ([$core yMax] - 2 * $size - [$core yMin]) / $size * $size }]
set east [expr { $west + $size }]

set moved 0
set area 0.0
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
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
if { $moved == 0 } {
  puts "no cell to move"
  exit 3
}
puts [format "moved %d cells, %.0f um2, onto %.2f %.2f to %.2f %.2f um" $moved $area \
  [expr { double($west) / $dbu }] [expr { double($south) / $dbu }] \
  [expr { double($east) / $dbu }] [expr { double($south + $size) / $dbu }]]
write_db $::env(CASE_OUTPUT)
