# The first input of the first used spare goes back on the first low tie of
# its group, as if the change had left it there.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set channel [open $::env(CASE_USED)]
set name ""
while { $name == "" && [gets $channel line] >= 0 } {
  if { [string match spare_* $line] } {
    set name [lindex [split $line "\t"] 0]
  }
}
close $channel
set spare [$block findInst $name]
if { $spare == "NULL" || ![regexp {^spare_([0-9]+)_} $name -> group] } {
  puts "the layout has no used spare $name"
  exit 3
}
set tie [$block findInst spare_${group}_tielo_0]
if { $tie == "NULL" || [[$tie findITerm L_LO] getNet] == "NULL" } {
  puts "the layout has no tie spare_${group}_tielo_0 with a net"
  exit 3
}
set low [[$tie findITerm L_LO] getNet]
foreach iterm [$spare getITerms] {
  if { [$iterm isInputSignal] } {
    set net [$iterm getNet]
    set touch [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    $low setDoNotTouch 0
    if { $net != "NULL" } {
      $net setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $low
    $spare setDoNotTouch $touch
    $low setDoNotTouch 1
    puts "tied: $name/[[$iterm getMTerm] getName] spare_${group}_tielo_0"
    write_db $::env(CASE_OUTPUT)
    exit 0
  }
}
puts "$name has no input"
exit 3
