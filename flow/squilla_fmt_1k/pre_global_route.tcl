# squilla_fmt's step ahead of global route puts a diode on each input pin's
# net, which the database refuses on a net held from the repairs
# (port_buffers.tcl). The derivative lets the pin nets go for that step and
# holds them again after it.
set block [ord::get_db_block]
set held_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
source [file join [file dirname [info script]] .. squilla_fmt pre_global_route.tcl]
foreach net $held_nets {
  $net setDoNotTouch 1
}
utl::info FLW 963 "[llength $held_nets] pin nets held again after the diodes"
