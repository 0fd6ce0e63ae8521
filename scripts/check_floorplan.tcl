# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/LEVEL/config.mk
#   RUN_SCRIPT=scripts/check_floorplan.tcl LAYOUT=DEF run
# LAYOUT is a placed or final DEF, or an odb that openroad wrote. Exit 1 is a
# miss and 2 a layout or setting that cannot be read.

set misses 0

proc report { ok text } {
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "the flow setting $name is not given"
  }
  return $::env($name)
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc area_um2 { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# the specification's targets of each level, with the growth of the cells from
# synthesis to the routed layout that each core is sized with (measured on
# the partition, run P3, and on the derivative's routed trial D3)
set targets {
  fmt_port {
    max_layer Metal5
    supply_layer TopMetal1
    north {core_clk rst_n link_* cfg_* scan_en test_mode scan_in* scan_out*}
    south {port_clk ser_data* ser_mask*}
    tables RM_IHPSG13_1P_64x64_c2_bm_bist
    chains 16
    growth 1.077
  }
  squilla_fmt {
    max_layer TopMetal1
    supply_layer TopMetal2
    north {core_clk rst_n s_axi_* vec_* cfg_clk_phase scan_en test_mode scan_in* scan_out*}
    south {port_clk* ser*}
    memories RM_IHPSG13_1P_512x64_c2_bm_bist
    partitions fmt_port
    chains 8
    growth 1.18
  }
  squilla_fmt_1k {
    max_layer TopMetal1
    supply_layer TopMetal2
    north {core_clk rst_n s_axi_* vec_* cfg_clk_phase scan_en test_mode scan_in* scan_out*}
    south {port_clk* ser*}
    memories RM_IHPSG13_1P_512x64_c2_bm_bist
    banks 2
    partitions fmt_port
    chains 8
    growth 1.72
  }
}
set bank_channel_max 100.0
set utilization_target 52.0
set utilization_band 2.0
set table_channel_min 57.0
set back_gap_max 5.0
set keep_out_min 2.0
set fill_band 10.0
set partition_gap_max 25.0
set chain_limit 500

# Spare cells for metal-only changes are no part of the logic, so they are
# counted apart from it, but they take area like any other cell.
set spare_prefix spare_

proc is_spare { inst } {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

proc load_layout {} {
  set layout [setting LAYOUT]
  if { ![file readable $layout] } {
    error "cannot read $layout"
  }
  switch [file extension $layout] {
    .def {
      read_lef [setting TECH_LEF]
      read_lef [setting SC_LEF]
      foreach lef [split [string trim [setting ADDITIONAL_LEFS]]] {
        if { $lef != "" } {
          read_lef $lef
        }
      }
      read_def $layout
    }
    .odb {
      read_db $layout
    }
    default {
      error "$layout is neither a DEF nor an odb"
    }
  }
  if { [ord::get_db_block] == "NULL" } {
    error "$layout holds no design"
  }
}

# synthesized cell area, with every flop counted as the scan flop that
# replaces it
proc synthesized_area {} {
  set netlist [file join [setting RESULTS_DIR] 1_2_yosys.v]
  if { ![file readable $netlist] } {
    set netlist [lindex [setting SYNTH_NETLIST_FILES] 0]
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  set db [ord::get_db]
  set scan [$db findMaster sg13g2_sdfrbpq_1]
  set area 0.0
  foreach {line cell} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} $text] {
    set master [$db findMaster $cell]
    if { $master == "NULL" } {
      error "cell $cell of $netlist is not in the libraries"
    }
    if { [string match sg13g2_dfrbpq_* $cell] } {
      set master $scan
    }
    set area [expr { $area + [area_um2 $master] }]
  }
  if { $area == 0.0 } {
    error "$netlist holds no cells"
  }
  return [list $netlist $area]
}

proc insts_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc box_of { inst } {
  return [box_of_rect [$inst getBBox]]
}

proc box_of_rect { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# every standard cell stands on a row's site
proc cells_legal {} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set width [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  lassign [$row getOrigin] x0 y0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { ($x - $x0) % $width != 0 || ($y - $y0) % $height != 0 } {
      return 0
    }
  }
  return 1
}

# side of a macro that its signal pins face
proc pin_side { inst } {
  lassign [box_of $inst] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [lsearch {POWER GROUND} [$iterm getSigType]] >= 0 } {
      continue
    }
    set box [$iterm getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set distances [list [expr { $y1 - $y }] north [expr { $y - $y0 }] south [expr { $x1 - $x }] east [expr { $x - $x0 }] west]
    set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    dict incr sides $nearest
  }
  if { [dict size $sides] != 1 } {
    return "mixed ($sides)"
  }
  return [dict keys $sides]
}

proc port_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set edges [list [expr { [$die yMax] - [$box yMax] }] north [expr { [$box yMin] - [$die yMin] }] south \
    [expr { [$die xMax] - [$box xMax] }] east [expr { [$box xMin] - [$die xMin] }] west]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}

proc port_x { bterm } {
  set box [$bterm getBBox]
  return [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

proc ports_like { patterns } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# bits of a bus in index order lie at increasing x
proc bus_in_order { bus } {
  set block [ord::get_db_block]
  set previous -1e9
  for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] != "NULL"} {incr bit} {
    set x [port_x $bterm]
    if { $x <= $previous } {
      return [list 0 $bit]
    }
    set previous $x
  }
  return [list [expr { $bit > 0 }] $bit]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# source of a net behind buffers, inverters and clock gates: a port name
# or the driving instance
proc source_of { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $cell] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    } elseif { [regexp {^sg13g2_s?lgcp} $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "open"
}

proc check_utilization { level } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set partition_area 0.0
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set spare_area 0.0
  set spares 0
  set spare_groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] } {
      continue
    }
    if { $name == "fmt_port" } {
      set partition_area [expr { $partition_area + [area_um2 $master] }]
    } elseif { [$master isBlock] } {
      set macro_area [expr { $macro_area + [area_um2 $master] }]
    } elseif { [is_spare $inst] } {
      set spare_area [expr { $spare_area + [area_um2 $master] }]
      incr spares
      if { [regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> group] } {
        dict set spare_groups $group 1
      }
    } elseif { [$inst isPlaced] } {
      set cell_area [expr { $cell_area + [area_um2 $master] }]
      incr cells
    }
  }
  set counted [expr { $core_area - $partition_area }]
  set utilization [expr { 100.0 * ($cell_area + $spare_area + $macro_area) / $counted }]
  puts [format "      core %.0f um2, counted %.0f um2, %d placed cells %.0f um2, macros %.0f um2" \
    $core_area $counted $cells $cell_area $macro_area]
  puts [format "      %d spare cells in %d groups %.0f um2, counted in the utilization" \
    $spares [dict size $spare_groups] $spare_area]
  set low [expr { $::utilization_target - $::utilization_band }]
  set high [expr { $::utilization_target + $::utilization_band }]

  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { $routed } {
    report [expr { $utilization >= $low && $utilization <= $high }] \
      [format "utilization of the final layout %.1f%% (%.0f to %.0f%%)" $utilization $low $high]
  } else {
    puts [format "      utilization of the placed layout %.1f%%" $utilization]
    lassign [synthesized_area] netlist synthesized
    set growth [dict get $::targets $level growth]
    set sized [expr { 100.0 * ($growth * $synthesized + $spare_area + $macro_area) / $counted }]
    report [expr { $sized >= $low && $sized <= $high }] \
      [format "sizing (%.3f x %.0f um2 synthesized + %.0f um2 spares + %.0f um2 macros) / %.0f um2 = %.1f%% (%.0f to %.0f%%)" \
        $growth $synthesized $spare_area $macro_area $counted $sized $low $high]
  }
}

# Each table stands turned, R270 with its pins to the west or R90 with its
# pins to the east, back to back with a table of the other orientation, and
# each pin edge faces a channel of its own.
proc check_tables { master } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tables [insts_of $master]
  report [expr { [llength $tables] > 0 }] "[llength $tables] tables of $master"
  if { [llength $tables] == 0 } {
    return
  }

  set boxes {}
  foreach inst $tables {
    set orient [$inst getOrient]
    set side [pin_side $inst]
    set facing [expr { $orient == "R270" ? "west" : $orient == "R90" ? "east" : "" }]
    report [expr { $facing != "" && $side == $facing }] \
      "[$inst getName] $orient, pins face $side (R90 east or R270 west)"
    lappend boxes [list {*}[box_of $inst] $inst $side]
  }

  foreach entry $boxes {
    lassign $entry x0 y0 x1 y1 inst side
    if { $side == "west" } {
      set back $x1
    } elseif { $side == "east" } {
      set back $x0
    } else {
      continue
    }
    set partner ""
    foreach other $boxes {
      lassign $other a0 b0 a1 b1 other_inst other_side
      if { $other_inst == $inst || $other_side == $side || $b0 >= $y1 || $b1 <= $y0 } {
        continue
      }
      if { ($side == "west" && $a0 >= $back && $a0 - $back <= $::back_gap_max)
           || ($side == "east" && $a1 <= $back && $back - $a1 <= $::back_gap_max) } {
        set partner [$other_inst getName]
      }
    }
    report [expr { $partner != "" }] "[$inst getName] back to back with [expr { $partner != "" ? $partner : "no table" }]"

    # the clear width in front of the pins, to the core edge or the next
    # table, which needs twice the channel where that table faces back
    set edge [expr { $side == "west" ? $x0 : $x1 }]
    set clear [expr { $side == "west" ? $edge - [um [$core xMin]] : [um [$core xMax]] - $edge }]
    set need $::table_channel_min
    foreach other $boxes {
      lassign $other a0 b0 a1 b1 other_inst other_side
      if { $other_inst == $inst || $b0 >= $y1 || $b1 <= $y0 } {
        continue
      }
      set distance [expr { $side == "west" ? $edge - $a1 : $a0 - $edge }]
      if { $distance >= 0 && $distance < $clear } {
        set clear $distance
        set faces_back [expr { ($side == "west" && $other_side == "east") || ($side == "east" && $other_side == "west") }]
        set need [expr { $faces_back ? 2 * $::table_channel_min : $::table_channel_min }]
      }
    }
    report [expr { $clear >= $need }] [format "pin channel of %s %.2f um clear (at least %.0f)" [$inst getName] $clear $need]
  }

  # A hard blockage covers each table and runs past its pin edge, and once
  # the cells are legalized no cell stands in it.
  set legal [cells_legal]
  foreach entry $boxes {
    lassign $entry x0 y0 x1 y1 table side
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box_of_rect [$blockage getBBox]] a0 b0 a1 b1
      if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 || $b0 > $y0 + 0.01 || $b1 < $y1 - 0.01 } {
        continue
      }
      if { ($side == "west" && $a0 <= $x0 - $::keep_out_min && $a1 >= $x1)
           || ($side == "east" && $a0 <= $x0 && $a1 >= $x1 + $::keep_out_min) } {
        set covered 1
        set keep_out [list $a0 $b0 $a1 $b1]
      }
    }
    report $covered [format "keep-out of %s past its pin edge by at least %.0f um" [$table getName] $::keep_out_min]
    if { !$legal || !$covered } {
      continue
    }
    lassign $keep_out a0 b0 a1 b1
    set inside 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
        continue
      }
      lassign [box_of $inst] c0 d0 c1 d1
      if { $c1 > $a0 + 0.01 && $c0 < $a1 - 0.01 && $d1 > $b0 + 0.01 && $d0 < $b1 - 0.01 } {
        incr inside
      }
    }
    report [expr { $inside == 0 }] "keep-out of [$table getName]: $inside cells"
  }
  if { !$legal } {
    puts "      cells not legalized yet, keep-outs checked by their blockages"
  }
  check_table_supplies $tables
  check_fill $boxes
}

# a box of a master in the placed instance, in database units, turned as
# DEF places it, from the lower left corner of the instance
proc placed_box { inst x0 y0 x1 y1 } {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left [[$inst getBBox] xMin]
  set bottom [[$inst getBBox] yMin]
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr { $height - $y }] $x }
      R180 { lappend corners [expr { $width - $x }] [expr { $height - $y }] }
      R270 { lappend corners $y [expr { $width - $x }] }
      MY { lappend corners [expr { $width - $x }] $y }
      MX { lappend corners $x [expr { $height - $y }] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr { $height - $y }] [expr { $width - $x }] }
    }
  }
  lassign $corners a0 b0 a1 b1
  return [list [expr { $left + min($a0, $a1) }] [expr { $bottom + min($b0, $b1) }] \
    [expr { $left + max($a0, $a1) }] [expr { $bottom + max($b0, $b1) }]]
}

# Every supply pin shape of every table, on Metal4, has a via of its own net.
proc check_table_supplies { tables } {
  set vias [dict create]
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set boxes {}
    if { $net != "NULL" } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] } {
            continue
          }
          set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
          if { [[$via getBottomLayer] getName] == "Metal4" } {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    dict set vias $name $boxes
  }
  foreach inst $tables {
    foreach iterm [$inst getITerms] {
      if { [lsearch {POWER GROUND} [$iterm getSigType]] < 0 } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net == "NULL" || ![dict exists $vias [$net getName]] } {
        report 0 "[$inst getName] $pin on no supply net"
        continue
      }
      set shapes 0
      set bare 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [[$geometry getTechLayer] getName] != "Metal4" } {
            continue
          }
          lassign [placed_box $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] r0 s0 r1 s1
          incr shapes
          set found 0
          foreach via [dict get $vias [$net getName]] {
            lassign $via v0 w0 v1 w1
            if { $v0 < $r1 && $v1 > $r0 && $w0 < $s1 && $w1 > $s0 } {
              set found 1
              break
            }
          }
          if { !$found } {
            incr bare
          }
        }
      }
      report [expr { $shapes > 0 && $bare == 0 }] \
        "[$inst getName] $pin to [$net getName]: $bare of $shapes shapes without a via"
    }
  }
}

# The band along the north edge, the strips beside the tables, the pin
# channels and the rows below fill alike, each within a few points of the
# whole, so that no part is packed while another holds only wires.
proc check_fill { boxes } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [box_of_rect $core] c0 d0 c1 d1
  set top [lindex [lsort -real -index 3 $boxes] end 3]
  set bottom [lindex [lsort -real -index 1 $boxes] 0 1]
  set channels {}
  foreach entry $boxes {
    lassign $entry x0 y0 x1 y1 inst side
    if { $side == "west" } {
      lappend channels [list [expr { $x0 - $::table_channel_min }] $x0]
    } elseif { $side == "east" } {
      lappend channels [list $x1 [expr { $x1 + $::table_channel_min }]]
    }
  }

  # free area of each part: rows less the hard blockages
  set step 1.0
  set free [dict create band 0.0 beside 0.0 channels 0.0 below 0.0]
  set hard {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
      lappend hard [box_of_rect [$blockage getBBox]]
    }
  }
  for {set x [expr { $c0 + $step / 2 }]} {$x < $c1} {set x [expr { $x + $step }]} {
    set part beside
    foreach channel $channels {
      if { $x >= [lindex $channel 0] && $x < [lindex $channel 1] } {
        set part channels
      }
    }
    set blocked 0.0
    foreach box $hard {
      lassign $box a0 b0 a1 b1
      if { $x >= $a0 && $x < $a1 } {
        set blocked [expr { $blocked + min($b1, $top) - max($b0, $bottom) }]
      }
    }
    dict set free band [expr { [dict get $free band] + $step * ($d1 - $top) }]
    dict set free below [expr { [dict get $free below] + $step * ($bottom - $d0) }]
    dict set free $part [expr { [dict get $free $part] + $step * ($top - $bottom - max(0.0, $blocked)) }]
  }

  set used [dict create band 0.0 beside 0.0 channels 0.0 below 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
    if { $y >= $top } {
      set part band
    } elseif { $y < $bottom } {
      set part below
    } else {
      set part beside
      foreach channel $channels {
        if { $x >= [lindex $channel 0] && $x < [lindex $channel 1] } {
          set part channels
        }
      }
    }
    dict set used $part [expr { [dict get $used $part] + [area_um2 $master] }]
  }
  set whole [expr { 100.0 * ([dict get $used band] + [dict get $used beside] + [dict get $used channels] + [dict get $used below])
                    / ([dict get $free band] + [dict get $free beside] + [dict get $free channels] + [dict get $free below]) }]
  foreach part {band beside channels below} {
    set fill [expr { 100.0 * [dict get $used $part] / max(1.0, [dict get $free $part]) }]
    report [expr { abs($fill - $whole) <= $::fill_band }] \
      [format "cells fill %.0f%% of the free area %s, the whole %.0f%% (within %.0f points)" $fill \
        [dict get {band "of the band" beside "beside the tables" channels "of the pin channels" below "below the tables"} $part] \
        $whole $::fill_band]
  }
}

proc check_top_macros { memory partition banks } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set ports {}
  foreach inst [insts_of $partition] {
    lappend ports [list {*}[box_of $inst] $inst]
  }
  report [expr { [llength $ports] == 4 }] "[llength $ports] partitions"
  set ports [lsort -real -index 0 $ports]
  set k 0
  foreach entry $ports {
    lassign $entry x0 y0 x1 y1 inst
    report [expr { [$inst getName] == "u_port$k" && [$inst getOrient] == "R0" }] \
      [format "%s %s at x %.2f, position %d from the west" [$inst getName] [$inst getOrient] $x0 $k]
    set margin [expr { $y0 - [um [$core yMin]] }]
    report [expr { $margin <= 30.0 }] [format "rows below %s %.2f um" [$inst getName] $margin]
    if { $k > 0 } {
      set gap [expr { $x0 - [lindex $ports [expr { $k - 1 }] 2] }]
      report [expr { $gap >= 0 && $gap <= $::partition_gap_max }] \
        [format "gap west of %s %.2f um (at most %.0f)" [$inst getName] $gap $::partition_gap_max]
    }
    incr k
  }

  set memories [insts_of $memory]
  if { $banks > 1 } {
    report [expr { [llength $memories] == $banks * [llength $ports] }] "[llength $memories] banks of $memory"
    check_banks $memory $ports
    return $ports
  }
  report [expr { [llength $memories] == [llength $ports] }] "[llength $memories] memories of $memory"
  foreach inst $memories {
    lassign [box_of $inst] x0 y0 x1 y1
    report [expr { [pin_side $inst] == "south" }] "[$inst getName] [$inst getOrient], pins face [pin_side $inst]"
    if { ![regexp {\[(\d+)\\?\]} [$inst getName] -> k] || $k >= [llength $ports] } {
      report 0 "[$inst getName] names no port"
      continue
    }
    lassign [lindex $ports $k] p0 q0 p1 q1
    set offset [expr { ($x0 + $x1) / 2 - ($p0 + $p1) / 2 }]
    report [expr { abs($offset) <= 1.0 && $y0 > $q1 }] \
      [format "%s %.2f um off the centre of u_port%d, %.2f um above it" [$inst getName] $offset $k [expr { $y0 - $q1 }]]
  }
  return $ports
}

# Each port's two banks face each other across a row channel over its
# partition: the lower bank in R0 with its pins south, the upper one in MX
# with its pins north, at the same x so that each A_DOUT bit lines up.
proc pin_x { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return ""
  }
  set box [$iterm getBBox]
  return [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

proc check_banks { memory ports } {
  set banks [dict create]
  foreach inst [insts_of $memory] {
    if { ![regexp {^g_context\\?\[(\d+)\\?\]\.u_mem\.(g_upper\.)?u_sram$} [$inst getName] -> k upper] } {
      report 0 "[$inst getName] is no bank of a context"
      continue
    }
    dict set banks $k [expr { $upper == "" ? "lower" : "upper" }] $inst
  }
  report [expr { [dict size $banks] == [llength $ports] }] "banks of [dict size $banks] contexts"
  dict for {k pair} $banks {
    if { ![dict exists $pair lower] || ![dict exists $pair upper] || $k >= [llength $ports] } {
      report 0 "context $k has no pair of banks over a partition"
      continue
    }
    set lower [dict get $pair lower]
    set upper [dict get $pair upper]
    report [expr { [$lower getOrient] == "R0" && [pin_side $lower] == "south" }] \
      "[$lower getName] [$lower getOrient], pins face [pin_side $lower]"
    report [expr { [$upper getOrient] == "MX" && [pin_side $upper] == "north" }] \
      "[$upper getName] [$upper getOrient], pins face [pin_side $upper]"
    lassign [box_of $lower] x0 y0 x1 y1
    lassign [box_of $upper] u0 v0 u1 v1
    set channel [expr { $y0 - $v1 }]
    report [expr { $channel > 0 && $channel <= $::bank_channel_max }] \
      [format "channel of context %d %.2f um between the pin edges (at most %.0f)" $k $channel $::bank_channel_max]
    set offsets {}
    foreach pin {A_CLK A_DOUT[0] A_DOUT[63]} {
      set a [pin_x $lower $pin]
      set b [pin_x $upper $pin]
      if { $a == "" || $b == "" } {
        report 0 "context $k: $pin missing on a bank"
        continue
      }
      lappend offsets [expr { abs($a - $b) }]
    }
    if { [llength $offsets] > 0 } {
      set worst [tcl::mathfunc::max {*}$offsets]
      report [expr { $worst <= 0.5 }] [format "context %d: A_CLK and A_DOUT of both banks %.2f um apart in x" $k $worst]
    }
    lassign [lindex $ports $k] p0 q0 p1 q1
    set offset [expr { ($x0 + $x1) / 2 - ($p0 + $p1) / 2 }]
    report [expr { abs($offset) <= 1.0 && $v0 > $q1 }] \
      [format "banks of context %d %.2f um off the centre of u_port%d, %.2f um above it" $k $offset $k [expr { $v0 - $q1 }]]
  }
}

proc check_pins { north south } {
  set block [ord::get_db_block]
  foreach {edge patterns} [list north $north south $south] {
    set wrong {}
    set ports [ports_like $patterns]
    foreach bterm $ports {
      if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} || [port_edge $bterm] != $edge } {
        lappend wrong [$bterm getName]
      }
    }
    report [expr { [llength $ports] > 0 && [llength $wrong] == 0 }] \
      "[llength $ports] ports on the $edge edge[expr { [llength $wrong] ? ", not there: [lrange $wrong 0 9]" : "" }]"
  }
  set all [llength [ports_like {*}]]
  set sorted [llength [ports_like [concat $north $south]]]
  report [expr { $all == $sorted }] "$sorted of $all ports in an edge group"
}

proc check_lanes { buses } {
  foreach bus $buses {
    lassign [bus_in_order $bus] ok bits
    report $ok [expr { $ok ? "$bus: $bits bits in lane order west to east" : "$bus out of lane order at bit $bits" }]
  }
}

proc check_clock_pin { clock } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $clock]
  if { $bterm == "NULL" } {
    report 0 "no $clock port"
    return
  }
  set middle [um [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  set offset [expr { [port_x $bterm] - $middle }]
  report [expr { abs($offset) <= 10.0 }] [format "%s %.2f um from the middle of the edge" $clock $offset]
  set gates 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      lassign [box_of $inst] x0 y0 x1 y1
      set distance [expr { abs(($x0 + $x1) / 2 - [port_x $bterm]) }]
      report [expr { $distance <= 20.0 }] [format "root gate %s %.2f um from the %s pin" [$inst getName] $distance $clock]
      incr gates
    }
  }
  report [expr { $gates > 0 }] "$gates root gates on $clock"
}

# each partition's port clock and serializer pins lie under it
proc check_top_pins { ports } {
  set block [ord::get_db_block]
  set k 0
  foreach entry $ports {
    lassign $entry x0 y0 x1 y1 inst
    set outside {}
    foreach bterm [ports_like [list port_clk$k ser${k}_*]] {
      set x [port_x $bterm]
      if { $x < $x0 || $x > $x1 } {
        lappend outside [$bterm getName]
      }
    }
    report [expr { [llength $outside] == 0 }] "port_clk$k and ser${k}_* under u_port$k[expr { [llength $outside] ? ", not: [lrange $outside 0 9]" : "" }]"
    check_lanes [list ser${k}_data ser${k}_mask]
    incr k
  }
}

proc check_layers { level max_layer supply_layer } {
  set given [setting MAX_ROUTING_LAYER]
  report [expr { $given == $max_layer }] "MAX_ROUTING_LAYER $given ($max_layer)"

  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $max_layer] getRoutingLevel]
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $top } {
          lappend high [$bterm getName]
        }
      }
    }
  }
  report [expr { [llength $high] == 0 }] "signal pins at or below $max_layer[expr { [llength $high] ? ", above: [lrange $high 0 9]" : "" }]"

  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set layers {}
    if { $net != "NULL" } {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    report [expr { $layers == $supply_layer }] "supply pins of $name on [expr { [llength $layers] ? $layers : "no layer" }] ($supply_layer)"
  }
}

proc check_scan { chains } {
  set block [ord::get_db_block]
  set plain [llength [insts_of sg13g2_dfrbpq_*]]
  set flops {}
  set spares 0
  foreach inst [insts_of sg13g2_sdfrbpq_*] {
    if { [is_spare $inst] } {
      incr spares
    } else {
      lappend flops $inst
    }
  }
  report [expr { $plain == 0 && [llength $flops] > 0 }] "[llength $flops] scan flops, $plain plain flops"
  puts "      $spares spare flops left out of the scan counts"
  set enables {}
  set open 0
  foreach inst $flops {
    dict incr enables [source_of [[$inst findITerm SCE] getNet]]
    if { [[$inst findITerm SCD] getNet] == "NULL" } {
      incr open
    }
  }
  report [expr { [dict keys $enables] == "scan_en" }] "scan enables driven from: [dict keys $enables]"
  if { $open == [llength $flops] } {
    puts "      scan chains not stitched yet"
    return
  }
  report [expr { $open == 0 }] "$open scan flops with an open scan input"

  set chained [dict create]
  for {set k 0} {$k < $chains} {incr k} {
    set bterm [$block findBTerm "scan_out\[$k\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      report 0 "chain $k has no scan_out port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set roots {}
    set last ""
    set first 1
    while { $first || [llength [$net getBTerms]] == 0 } {
      set first 0
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $cell] } {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            set net [$iterm getNet]
          }
        }
        continue
      }
      if { ![string match sg13g2_sdfrbpq_* $cell] } {
        break
      }
      if { $last == "" } {
        set last [$inst getName]
      }
      incr length
      dict set chained [$inst getName] 1
      dict incr roots [source_of [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SCD] getNet]
      if { $net == "NULL" || $length > 10 * $::chain_limit } {
        break
      }
    }
    set start [expr { $net != "NULL" && [llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "nothing" }]
    report [expr { $length > 0 && $length <= $::chain_limit && [dict size $roots] == 1 && $start == "scan_in\[$k\]" }] \
      "chain $k: $length flops from $start, clock [dict keys $roots]"
    report [expr { ![regexp {stage1} $last] }] "chain $k ends on $last"
  }
  set unchained {}
  foreach inst $flops {
    if { ![dict exists $chained [$inst getName]] } {
      lappend unchained [$inst getName]
    }
  }
  report [expr { [llength $unchained] == 0 }] \
    "[expr { [llength $flops] - [llength $unchained] }] of [llength $flops] scan flops on the chains[expr { [llength $unchained] ? ", not: [join [lrange $unchained 0 9] " "]" : "" }]"

  # the other chain outputs come from the partitions
  set passed 0
  set wrong {}
  for {set k $chains} {[set bterm [$block findBTerm "scan_out\[$k\]"]] != "NULL"} {incr k} {
    set driver [driver_of [$bterm getNet]]
    while { $driver != "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]] } {
      set buffer [$driver getInst]
      set driver NULL
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set driver [driver_of [$iterm getNet]]
        }
      }
    }
    if { $driver != "NULL" && [[[$driver getInst] getMaster] isBlock] } {
      incr passed
    } else {
      lappend wrong [$bterm getName]
    }
  }
  if { $passed + [llength $wrong] > 0 } {
    report [expr { [llength $wrong] == 0 }] "$passed chain outputs from the partitions[expr { [llength $wrong] ? ", not: [join [lrange $wrong 0 9]]" : "" }]"
  }
}

proc check_level {} {
  set level [setting DESIGN_NAME]
  if { ![dict exists $::targets $level] } {
    error "no targets for $level"
  }
  set target [dict get $::targets $level]
  load_layout
  set block [ord::get_db_block]
  if { [$block getName] != $level } {
    error "the layout holds [$block getName], not $level"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts [format "%s: die %.2f x %.2f um, core %.2f x %.2f um" $level \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

  check_utilization $level
  if { $level == "fmt_port" } {
    check_tables [dict get $target tables]
    check_pins [dict get $target north] [dict get $target south]
    check_lanes {ser_data ser_mask}
    check_clock_pin port_clk
  } else {
    set banks [expr { [dict exists $target banks] ? [dict get $target banks] : 1 }]
    set ports [check_top_macros [dict get $target memories] [dict get $target partitions] $banks]
    check_pins [dict get $target north] [dict get $target south]
    check_top_pins $ports
  }
  check_layers $level [dict get $target max_layer] [dict get $target supply_layer]
  check_scan [dict get $target chains]
}

if { [catch check_level message] } {
  puts "FAIL  cannot check: $message"
  exit 2
}
if { $misses > 0 } {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: every target met"
exit 0
