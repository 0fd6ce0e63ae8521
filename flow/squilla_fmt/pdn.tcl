# supplies of the cells, the memories and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The row pieces beside the partitions are too narrow for cells and for a
# strap of each net, so they go.
foreach row [[ord::get_db_block] getRows] {
  if { [[$row getBBox] dx] < 30 * [[ord::get_db_block] getDbUnitsPerMicron] } {
    odb::dbRow_destroy $row
  }
}

# Cell rails on Metal1, TopMetal1 straps over the top's own rows, and
# TopMetal2 for power alone, which is also the supply pins. The two straps
# of a TopMetal2 pair stand 5.0 um apart, since the kit's layout rules ask
# for that much space beside a TopMetal2 line wider than 5.0 um over a run
# of more than 50 um (TM2.bR), and these are 6.0 um wide and cross the core.
# The first TopMetal2 pair lies in the five rows under the partitions. The
# top's 1% of static drop holds even if the block is fed only at its east
# and west ends: a 6 um TopMetal2 strap across the 3.60 mm core has 8.7 ohm,
# and at about 200 mA for the block over 45 straps of each net it drops
# 4.4 mA x 8.7 ohm / 8 = 4.8 mV, 0.45% of 1.08 V at the slow corner.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 40.0 -offset 2.0

# A TopMetal1 pair in each gap between partitions joins the rows under them
# to the grid over them.
set block [ord::get_db_block]
set core_left [expr { double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron] }]
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fmt_port" } {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
for {set k 1} {$k < [llength $edges]} {incr k} {
  set middle [expr { ([lindex $edges [expr { $k - 1 }] 1] + [lindex $edges $k 0]) / 2.0 / [$block getDbUnitsPerMicron] }]
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 4000.0 \
    -offset [expr { $middle - $core_left - 3.2 }] -number_of_straps 2
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: TopMetal2 straps onto their TopMetal1 supply pins
define_pdn_grid -macro -name ports -cells fmt_port -voltage_domains CORE
add_pdn_connect -grid ports -layers {TopMetal1 TopMetal2}

# memories: Metal5 across their upright Metal4 pins, joined to TopMetal1,
# mid-row as in the partition to keep their vias clear of the rails'
define_pdn_grid -macro -name memories -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 15.12 -offset 1.89
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
