# The third partition from the west moves 15 um east, which widens the
# channel west of it from about 20 to about 35 um.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(PARTITION) } {
    lappend partitions [list [lindex [$inst getLocation] 0] $inst]
  }
}
if { [llength $partitions] < 3 } {
  puts "the layout has fewer than three partitions to move"
  exit 3
}
set moved [lindex [lsort -integer -index 0 $partitions] 2 1]
set status [$moved getPlacementStatus]
lassign [$moved getLocation] x y

# a fixed instance keeps its origin, so it is released for the move
$moved setPlacementStatus PLACED
$moved setLocation [expr { $x + 15 * [$block getDbUnitsPerMicron] }] $y
$moved setPlacementStatus $status
puts "moved [$moved getName] 15 um east"
write_db $::env(CASE_OUTPUT)
