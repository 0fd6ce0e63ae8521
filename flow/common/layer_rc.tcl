source [file join [file dirname [info script]] corner_parasitics.tcl]

# via resistance, kohm
# These are the technology LEF's values, which sign-off sets before it
# extracts. The platform's are a tenth of them. Extraction takes them from
# the technology database, which this command sets too.
foreach {layer resistance} {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3} {
  set_layer_rc -via $layer -resistance $resistance
}

# Wire values per corner, kohm/um and pF/um. Metal1 to Metal5 and the wires
# of placement estimates are the platform's nominal values, and the top
# metals the technology LEF's (sheet resistance over width, area and edge
# capacitance). They hold for every corner, and each corner of the session
# then takes sign-off's factor on capacitance.
set layer_values {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
  TopMetal1 1.2804878E-05 1.10850E-04
  TopMetal2 7.25E-06 9.006E-05
}
set wire_values {
  -signal 2.07259E-03 1.73072E-04
  -clock 2.48603E-03 1.44812E-04
}

foreach {layer resistance capacitance} $layer_values {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {kind resistance capacitance} $wire_values {
  set_wire_rc $kind -resistance $resistance -capacitance $capacitance
}

foreach corner [session_corners] {
  set factor [corner_capacitance_factor $corner]
  foreach {layer resistance capacitance} $layer_values {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr { $capacitance * $factor }]
  }
  foreach {kind resistance capacitance} $wire_values {
    set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr { $capacitance * $factor }]
  }
}
