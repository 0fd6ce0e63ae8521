# The clock pin of a spare flop is taken off its tie and put on the clock
# net of a logic flop.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set spare [$block findInst spare_0_sdfrbpq_1_0]
if { $spare == "NULL" } {
  puts "the layout has no spare_0_sdfrbpq_1_0"
  exit 3
}
set clock "NULL"
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  if { $pin != "NULL" && [$pin getNet] != "NULL" } {
    set clock [$pin getNet]
    break
  }
}
if { $clock == "NULL" } {
  puts "the layout has no clocked logic flop"
  exit 3
}
# the tie net is dont_touch
set pin [$spare findITerm CLK]
set tie [$pin getNet]
$tie setDoNotTouch 0
$pin disconnect
$pin connect $clock
$tie setDoNotTouch 1
puts "spare_0_sdfrbpq_1_0/CLK on [$clock getName]"
write_db $::env(CASE_OUTPUT)
