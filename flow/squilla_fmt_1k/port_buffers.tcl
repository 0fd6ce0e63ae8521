# port buffers
# Each block pin meets one buffer, which the global placement step puts on
# it. On D10 the repairs after the tree took 14 of them out of the input
# paths: setup repair rebuilt the logic behind s_axi_wdata[23], [26], [27]
# and s_axi_wvalid through the port's own net, and hold repair put its delay
# cells on the chain inputs' port nets ahead of the buffer. The derivative
# therefore holds each input's buffer and the net between the pin and the
# buffer from the repairs (dont_touch); the repairs work on the nets behind
# the buffers. Inputs whose net reaches more than one cell, or no buffer (the
# clock pins, and test_mode, which case analysis holds), are left as they are.
# Outputs kept their buffers on D10, and held ones could not be sized: on
# trial D11, which held them too, two output buffers drove 307 and 323 fF
# against the limit of 300 fF at the slow corner.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr held
}
utl::info FLW 960 "$held input buffers and their pin nets held from the repairs"
if { $held == 0 } {
  utl::error FLW 961 "no port buffer found to hold"
}
