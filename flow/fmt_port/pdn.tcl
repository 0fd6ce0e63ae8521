# supplies of the cells and the tables
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr { double([[$block getCoreArea] xMin]) / $dbu }]
set core_right [expr { double([[$block getCoreArea] xMax]) / $dbu }]

proc strap { grid width net x } {
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $width -nets $net -pitch 2000.0 -number_of_straps 1 \
    -offset [format %.2f [expr { $x - $::core_left }]]
}

# Sizing at the slow corner, 1.08 V, against the partition's 2% of static
# drop, 21.6 mV. At full load the block's standard cells draw 104.7 mW, so a
# partition's cells draw at most about 26 mW, and its four tables reading in
# every 115 MHz cycle add 4 x 33 pJ x 115 MHz = 15 mW: about 41 mW, 38 mA,
# or 38 nA/um2 over the 0.99 mm2 of rows.
# - A 0.44 um Metal1 rail (0.31 ohm/um) carries 0.15 uA/um. Fed by stacked
#   vias at TopMetal1 pins up to 240 um apart (across a pair of tables), it
#   drops 0.15 uA/um x 0.31 ohm/um x 240^2 / 8 = 0.3 mV.
# - A 6 um TopMetal1 pin (3.5 mohm/um) carries the 3.0 uA/um of an 80 um
#   column. Fed at its two ends alone, not at every TopMetal2 strap of the
#   top, it drops 3.0 uA/um x 3.5 mohm/um x 1368^2 / 8 = 2.5 mV.
# - The straps over the tables are not supply pins. A pair of tables, 7 mA,
#   reaches the pins over the Metal5 straps above and below it, 15 of each
#   net, 0.47 mA on each over up to 120 um of 1.6 um Metal5 (64 mohm/um):
#   3.6 mV. A 3 um table strap (7 mohm/um) takes 1.75 mA in along 784 um and
#   drops 1.75 mA x 5.5 ohm / 8 = 1.2 mV.
# The worst table pin thus sees about 7 mV (0.7%) and the worst cell about
# 3 mV. The largest current per width, 0.29 mA/um on Metal5, is far under
# the layer's 2 mA/um. A Metal5 strap takes 5 of the 90 tracks in each
# 37.8 um of height, so the two nets take 11% of the horizontal Metal5
# tracks, which the global router counts as blocked.

# TopMetal1 over the tables: four straps across each 64.36 um column, 15 um
# apart, two of each net. An R90 table has VDDARRAY! in the 18.9 um next to
# its west edge and VDD! in the 38.8 um next to its pins, and an R270 table
# the other way round, so each VDD strap lies over one of them.
set columns {}
set table_straps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_64x64_c2_bm_bist" } {
    continue
  }
  set left [expr { double([[$inst getBBox] xMin]) / $dbu }]
  lappend columns [list $left [expr { double([[$inst getBBox] xMax]) / $dbu }]]
  if { [$inst getOrient] == "R90" } {
    set offsets {VDD 6.0 VSS 21.0 VDD 36.0 VSS 51.0}
  } else {
    set offsets {VSS 5.0 VDD 20.0 VSS 35.0 VDD 50.0}
  }
  foreach {net x} $offsets {
    lappend table_straps $net [expr { $left + $x }]
  }
}
set columns [lsort -real -index 0 $columns]

# TopMetal1 supply pins: pairs about 75.6 um apart in the spans between the
# table columns, each with a stacked via on every rail that it crosses. No
# pin lies over a table, where its stacks would have no rail.
set spans {}
set x $core_left
foreach column $columns {
  lassign $column left right
  if { $left - 8.0 > $x } {
    lappend spans $x [expr { $left - 8.0 }]
  }
  set x [expr { $right + 8.0 }]
}
lappend spans $x $core_right
set pins {}
foreach {x0 x1} $spans {
  set pairs [expr { max(1, round(($x1 - $x0) / 75.6)) }]
  set step [expr { ($x1 - $x0) / $pairs }]
  for {set k 0} {$k < $pairs} {incr k} {
    set centre [expr { $x0 + ($k + 0.5) * $step }]
    lappend pins VDD [expr { $centre - 9.0 }] VSS [expr { $centre + 9.0 }]
  }
}

# rails and the pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach {net x} $pins {
  strap core 6.0 $net $x
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Metal5 straps lie on a rail of their net every ten rows, VDD on odd rows
# and VSS five rows on, so that the rail's via stack under each pin joins
# them. They are a grid of their own because the grid builder takes a rail
# between two parallel straps as unconnected.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.6 -pitch 37.8 -spacing [expr { 5 * 3.78 - 1.6 }] \
  -offset 3.78 -starts_with POWER
foreach {net x} $pins {
  strap straps 6.0 $net $x
}
foreach {net x} $table_straps {
  strap straps 3.0 $net $x
}
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# tables: the straps above onto their Metal4 supply stripes
define_pdn_grid -macro -name tables -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
