# The chain-port step of squilla_fmt may turn a port buffer on a late chain
# path into a buf_4, so the derivative releases the port buffers that its
# placement held (port_buffers.tcl) once the routed repair is done, ahead of
# that step. Only those are released: the spare groups' gates and ties and
# the RTL's clock gates stay held.
set block [ord::get_db_block]
set released 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || ![$net isDoNotTouch] } {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 0
      incr released
    }
  }
}
utl::info FLW 962 "$released port buffers released ahead of the chain-port step"
source [file join [file dirname [info script]] .. squilla_fmt chain_ports.tcl]
