set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]

proc ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] == "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

source [file join [file dirname [info script]] .. common edge_pins.tcl]

# partition pin that a port's net reaches, if it reaches exactly one
proc partition_pin { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if { $net == "NULL" } {
    return NULL
  }
  set found {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "fmt_port" } {
      lappend found $iterm
    }
  }
  return [expr { [llength $found] == 1 ? [lindex $found 0] : "NULL" }]
}

# Serializer pins and port clocks straight under their partition pins, and
# the partitions' chain ports straight over theirs.
set aligned {}
foreach name [concat [ports port_clk*] [ports ser*] [ports scan_in*] [ports scan_out*]] {
  set iterm [partition_pin $name]
  if { $iterm == "NULL" } {
    continue
  }
  set box [$iterm getBBox]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set edge [expr { [string match scan* $name] ? "north" : "south" }]
  edge_pin $name $x $edge
  lappend aligned $name
}
utl::info FLW 955 "[llength $aligned] pins aligned with partition pins"

# North edge: core_clk in the middle, the AXI4-Lite slave to the west and
# the vector stream, test controls and the top's own chains to the east,
# all between the chain ports of u_port1 and u_port2.
set own_chains {}
foreach name [concat [ports scan_in*] [ports scan_out*]] {
  if { [lsearch -exact $aligned $name] < 0 } {
    lappend own_chains $name
  }
}
place_edge [ports s_axi_*] north [expr { $middle - 400 }] [expr { $middle - 30 }]
place_edge [list core_clk] north [expr { $middle - 1 }] [expr { $middle + 1 }]
place_edge [concat [ports rst_n] [ports test_mode] [ports scan_en] [ports cfg_clk_phase] $own_chains [ports vec_*]] \
  north [expr { $middle + 30 }] [expr { $middle + 400 }]

# root gates beside the core_clk pin
source [file join [file dirname [info script]] .. common root_gates.tcl]
place_root_gates {core_clk}

# The contexts' clock gates, the divider and the first buffers of their
# trees stand beside the core_clk pin, among the scan input buffers and the
# input diodes of the pins round it, in rows that the core's north edge
# cuts. Timing-driven placement drew the AXI4-Lite read registers and their
# logic in among them, and the pin's windows read 66.7% of their free area
# on the head's layout T9 against the top's bound of 66%, and still 67.1%
# on a 125 MHz build with spare group 35 moved out of them. A partial blockage over the rows
# under the root cells holds placement there to 45%, so that the tree's
# first buffers and the pins' cells have room. It is no obstacle: the
# windows count it as free area. The root cells' own row stays out of it,
# since fixed cells may not stand under a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_x0 [$core xMax]
set root_x1 [$core xMin]
set root_y0 [$core yMax]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    set root_x0 [expr { min($root_x0, [[$inst getBBox] xMin]) }]
    set root_x1 [expr { max($root_x1, [[$inst getBBox] xMax]) }]
    set root_y0 [expr { min($root_y0, [[$inst getBBox] yMin]) }]
  }
}
if { $root_x0 >= $root_x1 } {
  utl::error FLW 965 "no clock root cell stands beside the core_clk pin"
}
set root_region [list [expr { $root_x0 / double($dbu) - 50 }] [expr { [$core yMax] / double($dbu) - 40 }] \
  [expr { $root_x1 / double($dbu) + 50 }] [expr { $root_y0 / double($dbu) }]]
create_blockage -region $root_region -max_density 45
utl::info FLW 966 "placement held to 45% over [format {%.2f %.2f %.2f %.2f} {*}$root_region] beside the core_clk pin"
