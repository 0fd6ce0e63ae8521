# The output of a spare NAND gate is joined to a net that a logic cell
# drives and others read. The gate is dont_touch again afterwards, as the
# flow leaves it.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set spare [$block findInst spare_0_nand2_1_0]
if { $spare == "NULL" } {
  puts "the layout has no spare_0_nand2_1_0"
  exit 3
}
set logic "NULL"
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && ![string match spare_* [$net getName]] && [llength [$net getITerms]] >= 2 } {
    set logic $net
    break
  }
}
if { $logic == "NULL" } {
  puts "the layout has no logic net"
  exit 3
}
$spare setDoNotTouch 0
[$spare findITerm Y] connect $logic
$spare setDoNotTouch 1
puts "joined spare_0_nand2_1_0/Y to [$logic getName]"
write_db $::env(CASE_OUTPUT)
