# Each of the level's own root gates that a clock port drives directly is
# placed in the edge row beside that port's pin and set FIRM, so that its
# tree starts at the pin and the placers leave it there.
proc place_root_gates { clocks } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      continue
    }
    set net [$bterm getNet]
    set pin [$bterm getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set y [expr { $pin_y > [$core yMax] ? [$core yMax] - $row_height : [$core yMin] }]
    set orient R0
    foreach row $rows {
      if { [lindex [$row getOrigin] 1] == $y } {
        set orient [$row getOrient]
        break
      }
    }

    set x [expr { [$core xMin] + (($pin_x - [$core xMin]) / $site_width + 1) * $site_width }]
    set roots {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # a unit's own gates stay with their registers, as the placers put them
      if { [string match {sg13g2_*lgcp*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"
           && [regexp {^[^.]+\.u_cell$} [$inst getName]] } {
        lappend roots $inst
      }
    }

    # A divided clock leaves through a test bypass mux that the port drives.
    # The mux and the divider register at its other input go beside the
    # gates, so that the register's output net stays short: that net is the
    # start of the divided tree, and the tree builder does not buffer it.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![string match {sg13g2_mux2*} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] != "A1" } {
        continue
      }
      lappend roots $inst
      set divider_net [[$inst findITerm A0] getNet]
      foreach divider_iterm [$divider_net getITerms] {
        if { [$divider_iterm isOutputSignal] } {
          lappend roots [$divider_iterm getInst]
        }
      }
    }

    foreach inst $roots {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      utl::info FLW 930 "clock root cell [$inst getName] beside $clock"
      set x [expr { $x + [[$inst getMaster] getWidth] + $site_width }]
    }
  }
}

# The tree builder balances a divider register against the other registers
# of its clock, so the divided tree would start where the others end. Each
# register at a bypass mux that place_root_gates placed is clocked from the
# net of the mux's clock input instead, the root of the tree, and the
# divided tree then comes out level with the undivided one. The register's
# other loads move behind a buffer, because the register's output is part of
# the clock path, where hold repair adds nothing, and these loads are clocked
# about a tree later. A load that is kept from the resizer, such as a chain's
# port buffer where the register ends a scan chain, moves too and stays kept.
# With DIVIDER_CLOCK set to port, the register is clocked from the clock
# port's own net, ahead of the tree's first cell, wherever the tree builder
# has hung the mux.
proc clock_dividers_to_root {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set from_port [expr { [info exists ::env(DIVIDER_CLOCK)] && $::env(DIVIDER_CLOCK) == "port" }]
  foreach mux [$block getInsts] {
    if { ![string match {sg13g2_mux2*} [[$mux getMaster] getName]] || [$mux getPlacementStatus] != "FIRM" } {
      continue
    }
    set root [[$mux findITerm A1] getNet]
    if { $from_port } {
      set root [clock_port_net $root]
    }
    set divided [[$mux findITerm A0] getNet]
    foreach divider_iterm [$divided getITerms] {
      if { [$divider_iterm isOutputSignal] } {
        set divider [$divider_iterm getInst]
      }
    }
    set clock_iterm [$divider findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $root
    utl::info FLW 931 "[$divider getName] clocked from [$root getName]"

    set buffer [odb::dbInst_create $block $master "[$divider getName]_loads"]
    set loads [odb::dbNet_create $block "[$divided getName]_loads"]
    foreach iterm [$divided getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] != $mux } {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $loads
        $load setDoNotTouch $kept
      }
    }
    [$buffer findITerm A] connect $divided
    [$buffer findITerm X] connect $loads
    $buffer setLocation {*}[$divider getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  global_connect
}

# net of the clock port behind a tree's buffers and inverters
proc clock_port_net { net } {
  set start [$net getName]
  while { [llength [$net getBTerms]] == 0 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      utl::error FLW 932 "no clock port behind $start"
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
