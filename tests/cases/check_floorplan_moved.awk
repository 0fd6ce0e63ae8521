# Lane 1's table turns to R270, so that it stands back to back with no
# table and its VDDARRAY! stripes miss the straps, lane 3's table is
# mirrored (FW), the cells of the strip west of lane 0's pin channel crowd
# into that channel, ser_data[0] goes into lane 2's span, and a spare flop
# loses its prefix, which makes it a flop of the logic on no chain.
$1 == "-" && $2 == "g_lane\\[1\\].u_table.u_sram" {
  $(NF - 1) = "E"
  turned = 1
}
$1 == "-" && $2 == "g_lane\\[3\\].u_table.u_sram" {
  $(NF - 1) = "FW"
  mirrored = 1
}
$1 == "-" && $3 !~ /^RM_/ {
  for (field = 4; field < NF - 4; field++) {
    if ($field == "PLACED" && $(field + 2) < 95000 && $(field + 3) >= 393120 && $(field + 3) < 1177600) {
      $(field + 2) = 120000
      crowded++
    }
  }
}
$1 == "-" && $2 == "ser_data[0]" {
  in_pin = 1
}
in_pin && $1 == "+" && ($2 == "FIXED" || $2 == "PLACED") {
  $4 = 600000
  in_pin = 0
  moved_pin = 1
}
/ spare_0_sdfrbpq_1_0 / {
  renamed += gsub(/ spare_0_sdfrbpq_1_0 /, " stray_0_sdfrbpq_1_0 ")
}
{ print }
END {
  if (!turned || !mirrored || !moved_pin || crowded < 100 || renamed < 2) {
    print "the layout has no lane 1 or lane 3 table, no ser_data[0] pin, no spare flop spare_0_sdfrbpq_1_0 or too few cells west of lane 0's channel to change" > "/dev/stderr"
    exit 3
  }
}
