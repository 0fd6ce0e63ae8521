# The flop at one position of a chain is stitched out: its successor takes
# its scan input net, and its own scan input goes to a spare tie-low net.
# The chain is one flop shorter and intact, so the trace must fail on that
# flop alone, as a flop of the logic on no chain.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set chain $::env(CASE_CHAIN)
set position $::env(CASE_POSITION)

set members {}
set file [open $::env(CASE_MEMBERS)]
while { [gets $file line] >= 0 } {
  if { [lindex $line 0] == $chain } {
    lappend members [lindex $line 1]
  }
}
close $file

set flop [$block findInst [lindex $members $position]]
set next [$block findInst [lindex $members [expr { $position + 1 }]]]
set tie [$block findNet spare_0_lo_0]
if { $flop == "NULL" || $next == "NULL" || $tie == "NULL" } {
  puts "chain $chain has no flops at positions $position and [expr { $position + 1 }], or the layout has no spare_0_lo_0 net"
  exit 3
}

# the spare tie nets are dont_touch, which stops any new connection
$tie setDoNotTouch 0
set input [[$flop findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $input
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $tie
puts "stitched out: [$flop getName]"
puts "chain $chain: [$next getName] follows [$input getName]"
write_db $::env(CASE_OUTPUT)
