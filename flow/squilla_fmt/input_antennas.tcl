# The top's input nets can reach the antenna limit in this layout alone,
# and a chip route into the pin adds to them before the chip's driver joins
# the net. Each input pin gets a diode in the row next to it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diode_width [$diode_master getWidth]
set diodes 0

foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 950 "input [$bterm getName] has no net"
  }

  # the pin's centre, moved into the core's outer row or column
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $diode_width) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - $row_height) }]
  set y [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]

  set diode [odb::dbInst_create $block $diode_master "input_antenna_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
utl::info FLW 951 "$diodes antenna diodes at the input pins"
