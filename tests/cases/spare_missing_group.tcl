# Group 0 is removed with its tie nets, so the level has one group fewer
# than its plan and the rows around the gap are farther from a group. Its
# cells and nets are dont_touch, which the database must drop first.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if { [string match spare_0_* [$net getName]] } {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if { [string match spare_0_* [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
if { $removed == 0 } {
  puts "the layout has no group spare_0"
  exit 3
}
puts "removed $removed cells of spare_0"
write_db $::env(CASE_OUTPUT)
