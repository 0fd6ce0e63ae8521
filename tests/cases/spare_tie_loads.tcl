# Inputs of group 0 are moved from its second low tie to its first until
# the first drives nine. The gates and tie nets are dont_touch, so that is
# dropped for the move and set again.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set nets {}
foreach name { spare_0_tielo_0 spare_0_tielo_1 } {
  set tie [$block findInst $name]
  if { $tie == "NULL" || [[$tie findITerm L_LO] getNet] == "NULL" } {
    puts "the layout has no tie $name with a net"
    exit 3
  }
  lappend nets [[$tie findITerm L_LO] getNet]
}
lassign $nets first second
foreach iterm [$second getITerms] {
  if { [llength [$first getITerms]] > 9 } {
    break
  }
  if { [$iterm isInputSignal] } {
    set gate [$iterm getInst]
    set touch [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $first setDoNotTouch 0
    $second setDoNotTouch 0
    $iterm disconnect
    $iterm connect $first
    $gate setDoNotTouch $touch
    $first setDoNotTouch 1
    $second setDoNotTouch 1
  }
}
set loads [expr { [llength [$first getITerms]] - 1 }]
if { $loads != 9 } {
  puts "spare_0_tielo_0 drives $loads loads, not 9"
  exit 3
}
puts "spare_0_tielo_0 drives 9 loads"
write_db $::env(CASE_OUTPUT)
