# The partition's abstract carries no antenna values, so a net that crosses
# its edge can break the antenna rule in the merged layout although the
# router's check passes. Each partition input gets a diode beside its pin,
# and each gate that a partition output drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0

proc place_diode { block master name net x y } {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach partition [$block getInsts] {
  if { ![[$partition getMaster] isBlock] } {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }

    # just outside the partition's edge nearest to the pin
    if { [$iterm isInputSignal] } {
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      if { $y - [$outline yMin] < [$outline yMax] - $y } {
        set y [expr { [$outline yMin] - $row_height }]
      } else {
        set y [$outline yMax]
      }
      place_diode $block $diode_master "partition_antenna_$diodes" $net $x $y
      incr diodes
      continue
    }

    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      place_diode $block $diode_master "partition_antenna_$diodes" $net {*}[$inst getLocation]
      incr diodes
    }
  }
}
utl::info FLW 940 "$diodes antenna diodes at the partitions' nets"

global_connect
detailed_placement
check_placement
