# Spare cells for metal-only changes. Each group holds the cells below, in
# two rows, with tie cells of its own on every input. Gates and ties are kept
# from the resizer, while the flops stay free, because a dont_touch flop
# stops the clock tree builder.
set ::spare_prefix spare_
set ::spare_cells {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_sdfrbpq_1 2
}
set ::spare_tie_loads 8

# inputs held high: the flop's reset, so that it is inactive
proc spare_tie_high { master pin } {
  return [expr { [string match sg13g2_sdfrbp* $master] && $pin == "RESET_B" }]
}

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 960 "spare master $name is not loaded"
  }
  return $master
}

# tie cells for a list of input terminals, each driving at most
# spare_tie_loads of them
proc spare_ties { block group master_name output iterms } {
  set master [spare_master $master_name]
  set ties {}
  set count [expr { int(ceil(double([llength $iterms]) / $::spare_tie_loads)) }]
  for { set index 0 } { $index < $count } { incr index } {
    set kind [regsub {^sg13g2_tie} $master_name {}]
    set tie [odb::dbInst_create $block $master "${group}_tie${kind}_$index"]
    set net [odb::dbNet_create $block "${group}_${kind}_$index"]
    [$tie findITerm $output] connect $net
    lappend ties $tie
  }
  set index 0
  foreach iterm $iterms {
    set tie [lindex $ties [expr { $index % $count }]]
    $iterm connect [[$tie findITerm $output] getNet]
    incr index
  }
  return $ties
}

# one group centred on (x, y) in microns
proc spare_group { index x y } {
  set block [ord::get_db_block]
  set group "$::spare_prefix$index"
  set cells {}
  set low {}
  set high {}
  foreach {master_name count} $::spare_cells {
    set master [spare_master $master_name]
    set kind [regsub {^sg13g2_} $master_name {}]
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [odb::dbInst_create $block $master "${group}_${kind}_$copy"]
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [spare_tie_high $master_name [[$iterm getMTerm] getName]] } {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
      lappend cells $inst
    }
  }
  foreach tie [concat [spare_ties $block $group sg13g2_tielo L_LO $low] \
                 [spare_ties $block $group sg13g2_tiehi L_HI $high]] {
    lappend cells $tie
  }
  foreach inst $cells {
    if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }

  # two rows, the wider cells first into the shorter row
  set rows {{} {}}
  set widths {0 0}
  foreach inst [lsort -command spare_wider $cells] {
    set row [expr { [lindex $widths 0] <= [lindex $widths 1] ? 0 : 1 }]
    lset rows $row [concat [lindex $rows $row] $inst]
    lset widths $row [expr { [lindex $widths $row] + [[$inst getMaster] getWidth] }]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set row_y [expr { [$core yMin] + round(($y * $dbu - [$core yMin]) / $row_height - 1) * $row_height }]
  set orients {}
  foreach row_object [$block getRows] {
    dict set orients [lindex [$row_object getOrigin] 1] [$row_object getOrient]
  }
  foreach row {0 1} {
    set bottom [expr { $row_y + $row * $row_height }]
    set left [expr { round($x * $dbu - [lindex $widths $row] / 2.0) }]
    set left [expr { [$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width }]
    foreach inst [lindex $rows $row] {
      $inst setLocation $left $bottom
      if { [dict exists $orients $bottom] } {
        $inst setOrient [dict get $orients $bottom]
      }
      $inst setPlacementStatus PLACED
      set left [expr { $left + [[$inst getMaster] getWidth] }]
    }
  }
  return [llength $cells]
}

proc spare_wider { a b } {
  return [expr { [[$b getMaster] getWidth] - [[$a getMaster] getWidth] }]
}

# groups at a list of centres, {x y} in microns
proc spare_groups { centres } {
  set cells 0
  set index 0
  foreach centre $centres {
    incr cells [spare_group $index {*}$centre]
    incr index
  }
  global_connect
  utl::info FLW 961 "$index spare groups of $cells cells"
}

# Centres on a grid over a box of the core, leaving out those that fall on a
# macro or a hardened partition or within 20 um of its side, since a pair of
# tables stands with a gap of a few microns between them.
proc spare_grid { x0 y0 x1 y1 columns rows } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  for { set row 0 } { $row < $rows } { incr row } {
    set y [expr { $y0 + ($row + 0.5) * ($y1 - $y0) / $rows }]
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $x0 + ($column + 0.5) * ($x1 - $x0) / $columns }]
      set blocked 0
      foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] } {
          continue
        }
        set box [$inst getBBox]
        set margin [expr { 20 * $dbu }]
        if { $x * $dbu >= [$box xMin] - $margin && $x * $dbu <= [$box xMax] + $margin
             && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax] } {
          set blocked 1
          break
        }
      }
      if { !$blocked } {
        lappend centres [list $x $y]
      }
    }
  }
  return $centres
}
