source [file join [file dirname [info script]] cell_groups.tcl]

set ::scan_flop_pattern {sg13g2_dfrbpq_*}
set ::scan_master_name sg13g2_sdfrbpq_1
set ::scan_chain_limit 500
set ::scan_port_buffer sg13g2_buf_2

# The scan flop has SCD and SCE beyond the plain flop's pins, so its master
# cannot be swapped in place, and each flop is rebuilt under its own name
# with its connections. Run it before the power grid, because scan_replace
# crashes on IHP once the grid is built. SCD stays open until the chains are
# stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_master_name]
  if { $master == "NULL" } {
    utl::error FLW 901 "scan master $::scan_master_name is not loaded"
  }

  set enable_term [$block findBTerm scan_en]
  if { $enable_term == "NULL" } {
    utl::error FLW 902 "the block has no scan_en port"
  }
  set enable_net [$enable_term getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_term connect $enable_net
  }

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match $::scan_flop_pattern [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0 } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    if { $status != "NONE" && $status != "UNPLACED" } {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
  }

  # exceptions that name a rebuilt flop lost their object with it
  read_sdc [file join $::env(RESULTS_DIR) 1_synth.sdc]

  utl::info FLW 903 "scan swap: [llength $flops] flops now $::scan_master_name"
  return [llength $flops]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# first stages of the synchronizer wrappers, each with its second stage
proc scan_sync_pairs { flops } {
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set pairs {}
  dict for {name inst} $names {
    if { [regexp {^(.*)stage1(.*)$} $name -> head tail] } {
      set second "${head}stage2${tail}"
      if { [dict exists $names $second] } {
        dict set pairs $inst [dict get $names $second]
      }
    }
  }
  return $pairs
}

# Chains per clock root. A chain holds flops of one root and one level, at
# most 500 of them. Each root gets the chains that its count needs at that
# limit, and every spare chain goes to the root whose chains are longest.
proc scan_plan { chain_count } {
  set domains [dict create]
  foreach inst [scan_flops] {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root $inst
  }

  set chains [dict create]
  set used 0
  dict for {root flops} $domains {
    set need [expr { ([llength $flops] + $::scan_chain_limit - 1) / $::scan_chain_limit }]
    dict set chains $root $need
    incr used $need
  }
  if { $used > $chain_count } {
    utl::error FLW 904 "scan: $used chains needed at $::scan_chain_limit flops, $chain_count ports"
  }
  while { $used < $chain_count } {
    set longest ""
    set length 0
    dict for {root count} $chains {
      set per_chain [expr { double([llength [dict get $domains $root]]) / $count }]
      if { $per_chain > $length } {
        set longest $root
        set length $per_chain
      }
    }
    dict incr chains $longest
    incr used
  }

  dict for {root count} $chains {
    set flops [llength [dict get $domains $root]]
    utl::info FLW 905 [format "scan plan: %-28s %5d flops, %2d chains" $root $flops $count]
  }
  return [list $domains $chains]
}

# The level's own chains are the scan_in ports from 0 up whose nets reach no
# partition pin, through port buffers too; the others pass to the
# partitions' own chains.
proc scan_own_chains {} {
  set block [ord::get_db_block]
  set count 0
  while { [set bterm [$block findBTerm "scan_in\[$count\]"]] != "NULL" } {
    if { [scan_reaches_block [$bterm getNet]] } {
      break
    }
    incr count
  }
  return $count
}

proc scan_reaches_block { net } {
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      return 1
    }
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [scan_reaches_block [$output getNet]] } {
          return 1
        }
      }
    }
  }
  return 0
}

# Stitch by location after global placement, from scan_in[k] to scan_out[k]
# for k below chain_count. Each root's flops are taken in a serpentine over
# columns and cut into chains of near-equal length. A synchronizer's first
# stage is always followed by its own second stage, so its output feeds
# nothing new and no chain ends on it.
proc scan_stitch { chain_count { column_um 40 } } {
  set block [ord::get_db_block]
  set column [expr { round($column_um * [$block getDbUnitsPerMicron]) }]
  lassign [scan_plan $chain_count] domains chains
  set pairs [scan_sync_pairs [scan_flops]]
  set seconds [dict values $pairs]

  set chain 0
  dict for {root flops} $domains {
    set units {}
    foreach inst $flops {
      if { [lsearch -exact $seconds $inst] >= 0 } {
        continue
      }
      lassign [$inst getLocation] x y
      set band [expr { $x / $column }]
      set key [expr { $band % 2 ? -$y : $y }]
      set unit [list $inst]
      if { [dict exists $pairs $inst] } {
        lappend unit [dict get $pairs $inst]
      }
      lappend units [list $band $key $unit]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]

    set count [dict get $chains $root]
    set length [expr { ([llength $flops] + $count - 1) / $count }]
    set members {}
    foreach unit $units {
      lappend members {*}[lindex $unit 2]
      if { [llength $members] >= $length } {
        scan_connect_chain $block $chain $members $pairs
        incr chain
        set members {}
      }
    }
    if { [llength $members] > 0 } {
      scan_connect_chain $block $chain $members $pairs
      incr chain
    }
  }
  if { $chain > $chain_count } {
    utl::error FLW 906 "scan: $chain chains built for $chain_count ports"
  }
  utl::info FLW 907 "scan stitch: $chain chains"
}

proc scan_connect_chain { block chain members pairs } {
  if { [llength $members] > $::scan_chain_limit } {
    utl::error FLW 908 "scan: chain $chain holds [llength $members] flops"
  }

  # end on a flop whose output drives no port, and keep every synchronizer
  # pair together
  set paired [concat [dict keys $pairs] [dict values $pairs]]
  set last [expr { [llength $members] - 1 }]
  while { $last >= 0 } {
    set inst [lindex $members $last]
    set ends_port [llength [[[$inst findITerm Q] getNet] getBTerms]]
    if { !$ends_port && ($last == [llength $members] - 1 || [lsearch -exact $paired $inst] < 0) } {
      break
    }
    incr last -1
  }
  if { $last < 0 } {
    utl::error FLW 909 "scan: every flop of chain $chain drives a port"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if { $in_term == "NULL" } {
    utl::error FLW 910 "scan: chain $chain has no scan_in port"
  }
  set in_net [$in_term getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }

  # the ports were buffered before the chains existed, so each chain port
  # gets its own buffer beside its pin
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $previous
  scan_place_beside_pin $block $buffer $in_term
  $buffer setDoNotTouch 1

  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # the tie that held the port low in the netlist goes
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  if { $out_net != "NULL" } {
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    $out_term disconnect
    if { [llength [$out_net getITerms]] == 0 } {
      odb::dbNet_destroy $out_net
    }
  }

  # the last flop keeps its other loads
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $out_term connect $port_net
  scan_place_beside_pin $block $buffer $out_term
  $buffer setDoNotTouch 1
}

proc scan_place_beside_pin { block inst bterm } {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - $row_height)) }]
  set y [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
