# Context 1's upper bank is turned back to R0, so that its pins face south
# into the contexts' rows, and context 2's upper bank moves 10 um east, off
# its lower bank's bit positions.
$1 == "-" && $2 == "g_context\\[1\\].u_mem.g_upper.u_sram" {
  $(NF - 1) = "N"
  turned = 1
}
$1 == "-" && $2 == "g_context\\[2\\].u_mem.g_upper.u_sram" {
  for (field = 4; field < NF; field++) {
    if ($field == "FIXED" || $field == "PLACED") {
      $(field + 2) += 10000
      shifted = 1
    }
  }
}
{ print }
END {
  if (!turned || !shifted) {
    print "the case found no upper bank of contexts 1 and 2" > "/dev/stderr"
    exit 1
  }
}
