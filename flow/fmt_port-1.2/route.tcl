read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set changed {}
set names [open $::env(ECO_CHANGED)]
while { [gets $names name] >= 0 } {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 982 "changed net $name is not in $::env(ECO_EDIT_DEF)"
  }
  dict set changed $name 1
}
close $names

# origin of a via from the box that a wire shape gives it
proc via_origin { via box } {
  set left 1e12
  set bottom 1e12
  foreach cut [$via getBoxes] {
    set left [expr { min($left, [$cut xMin]) }]
    set bottom [expr { min($bottom, [$cut yMin]) }]
  }
  return [list [expr { [$box xMin] - $left }] [expr { [$box yMin] - $bottom }]]
}

# held nets
# The router moves wires of other nets to make way, whatever their wire type,
# so every net but the changed ones becomes special here, with its wires as
# special wires in the same places. This session only routes; its other
# wires are never written back.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 983 "net [$net getName] is not routed in $::env(ECO_EDIT_DEF)"
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set box [$shape getBox]
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[via_origin $via $box] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
utl::info FLW 984 "[llength $held] nets held as special wires, [dict size $changed] nets to route"

# route
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0
global_route -guide_file $::env(ECO_OUT)/route.guide -verbose

# antennas are cured by bridges on the routing layers, never by diodes
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -bridge_antennas -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1

# Only the changed nets are taken from this session. The held nets lose
# their copies, some of which DEF cannot hold as special wires (patches of
# an odd size in both directions).
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
