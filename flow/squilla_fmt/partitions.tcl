set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc snap { value grid } {
  return [expr { ($value / $grid) * $grid }]
}

# port partitions by port number
set ports {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fmt_port" && [regexp {^u_port(\d+)$} [$inst getName] -> port] } {
    dict set ports $port $inst
  }
}
set port_count [dict size $ports]
if { $port_count == 0 } {
  utl::error FLW 950 "no fmt_port partitions u_port<k> in the netlist"
}

# Partitions in a row on five rows of output buffers along the south edge,
# u_port0 to the west, all R0, with 42 sites (20.16 um) between them.
set port_master [[dict get $ports 0] getMaster]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set gap [expr { 42 * $site_width }]
set margin [snap [expr { ([$core dx] - $port_count * $port_width - ($port_count - 1) * $gap) / 2 }] $site_width]
if { $margin < 0 || [um $gap] > 25.0 } {
  utl::error FLW 951 "the partitions do not fit the core with 25 um between them"
}
set port_bottom [expr { [$core yMin] + 5 * $row_height }]
set port_top [expr { $port_bottom + $port_height }]
for {set port 0} {$port < $port_count} {incr port} {
  set inst [dict get $ports $port]
  set x [expr { [$core xMin] + $margin + $port * ($port_width + $gap) }]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $port_bottom]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
utl::info FLW 952 [format "partitions: %d of %.2f x %.2f um from x %.2f, %.2f um apart, %.2f um above the core's edge" \
  $port_count [um $port_width] [um $port_height] [um [expr { [$core xMin] + $margin }]] [um $gap] [um [expr { $port_bottom - [$core yMin] }]]]

# cfg stages beside their partitions
# Each partition's register stage is held to the rows over the partition's
# cfg pins, so that the long wire to the register bridge lies between two
# registers and the partition's own output delay sees only a short net. The
# timing-driven placer otherwise pulls the stage halfway to the bridge, and
# its buses then cross the memory row over a memory.
set cfg_pins_left {}
set cfg_pins_right {}
foreach mterm [$port_master getMTerms] {
  if { [string match cfg_* [$mterm getName]] } {
    set box [$mterm getBBox]
    lappend cfg_pins_left [$box xMin]
    lappend cfg_pins_right [$box xMax]
  }
}
if { [llength $cfg_pins_left] == 0 } {
  utl::error FLW 957 "no cfg pins on [$port_master getName]"
}
set stage_rows 12
set stage_left [expr { [tcl::mathfunc::min {*}$cfg_pins_left] - 20 * $dbu }]
set stage_right [expr { [tcl::mathfunc::max {*}$cfg_pins_right] + 20 * $dbu }]
for {set port 0} {$port < $port_count} {incr port} {
  set origin [lindex [[dict get $ports $port] getLocation] 0]
  set region [odb::dbRegion_create $block cfg_stage$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { $origin + $stage_left }] [expr { $port_top + $row_height }] \
    [expr { $origin + $stage_right }] [expr { $port_top + (1 + $stage_rows) * $row_height }]
  set group [odb::dbGroup_create $region cfg_stage$port]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "u_cfg_stage$port.*" [$inst getName]] } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 958 "no cells of u_cfg_stage$port"
  }
  utl::info FLW 959 [format "u_cfg_stage%d: %d cells in x %.2f to %.2f, %d rows over the partition" \
    $port $count [um [expr { $origin + $stage_left }]] [um [expr { $origin + $stage_right }]] $stage_rows]
}
