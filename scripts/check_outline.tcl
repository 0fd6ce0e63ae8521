set misses 0

proc verdict { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "$name is not given"
  }
  return [string trim $::env($name)]
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc overlap { low0 high0 low1 high1 } {
  return [expr { min($high0, $high1) - max($low0, $low1) }]
}

# the specification's targets
set utilization_target 52.0
set utilization_band 2.0
set channel_max 25.0
set aspect_limits { squilla_fmt {1.8 2.2} }

proc check_utilization { partitions } {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]

  # Fill and decap fillers (LEF class CORE SPACER) only take the gaps that
  # placement left, so they are not counted. Tie, antenna, tap and end cells
  # count as standard cells.
  set kinds { cells 0 spacers 0 taps 0 antennas 0 macros 0 unplaced 0 }
  set areas { cells 0.0 spacers 0.0 taps 0.0 antennas 0.0 macros 0.0 }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [lsearch -exact $partitions $inst] >= 0 } {
      continue
    }
    set type [$master getType]
    if { [$master isBlock] } {
      set kind macros
    } elseif { $type == "CORE_SPACER" } {
      set kind spacers
    } elseif { [string match ENDCAP* $type] || $type == "CORE_WELLTAP" } {
      set kind taps
    } elseif { $type == "CORE_ANTENNACELL" } {
      set kind antennas
    } else {
      set kind cells
    }
    dict incr kinds $kind
    dict set areas $kind [expr { [dict get $areas $kind] + [master_area $master] }]
    if { $kind != "macros" && ![$inst isPlaced] } {
      dict incr kinds unplaced
    }
  }

  set covered 0.0
  foreach inst $partitions {
    lassign [box_um [$inst getBBox]] a0 b0 a1 b1
    set covered [expr { $covered + max(0.0, [overlap $x0 $x1 $a0 $a1]) * max(0.0, [overlap $y0 $y1 $b0 $b1]) }]
  }
  set counted [expr { $core_area - $covered }]
  set standard [expr { [dict get $areas cells] + [dict get $areas taps] + [dict get $areas antennas] }]
  set used [expr { $standard + [dict get $areas macros] }]
  set utilization [expr { 100.0 * $used / $counted }]

  puts [format "core %.2f x %.2f um, %.0f um2, partitions %.0f um2, counted %.0f um2" \
    [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $core_area $covered $counted]
  puts [format "standard cells %d, %.0f um2 (tap and end cells %d, antenna cells %d)" \
    [expr { [dict get $kinds cells] + [dict get $kinds taps] + [dict get $kinds antennas] }] $standard \
    [dict get $kinds taps] [dict get $kinds antennas]]
  puts [format "macros %d, %.0f um2" [dict get $kinds macros] [dict get $areas macros]]
  puts [format "fill and decap fillers %d, %.0f um2, not counted" [dict get $kinds spacers] [dict get $areas spacers]]

  set unplaced [dict get $kinds unplaced]
  verdict [expr { $unplaced == 0 }] [expr { $unplaced ? "$unplaced standard cells are not placed" : "every standard cell is placed" }]
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  verdict $routed "the layout is [expr { $routed ? "routed" : "not routed, so it is no final layout" }]"
  set low [expr { $::utilization_target - $::utilization_band }]
  set high [expr { $::utilization_target + $::utilization_band }]
  verdict [expr { $utilization >= $low && $utilization <= $high }] \
    [format "utilization %.2f%% = (%.0f + %.0f) / %.0f um2 (%.0f to %.0f%%)" \
      $utilization $standard [dict get $areas macros] $counted $low $high]
}

# Two partitions face each other across a channel when their spans overlap
# along one axis and no third partition stands between them.
proc check_channels { partitions } {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set boxes {}
  foreach inst $partitions {
    dict set boxes [$inst getName] [box_um [$inst getBBox]]
  }
  set names [lsort -dictionary [dict keys $boxes]]

  foreach name $names {
    lassign [dict get $boxes $name] a0 b0 a1 b1
    puts [format "%s at %.2f %.2f, %.2f x %.2f um, to the core edge west %.2f, east %.2f, south %.2f, north %.2f um" \
      $name $a0 $b0 [expr { $a1 - $a0 }] [expr { $b1 - $b0 }] \
      [expr { $a0 - $x0 }] [expr { $x1 - $a1 }] [expr { $b0 - $y0 }] [expr { $y1 - $b1 }]]
  }

  set channels 0
  foreach first $names {
    foreach second $names {
      if { [string compare $first $second] >= 0 } {
        continue
      }
      lassign [dict get $boxes $first] a0 b0 a1 b1
      lassign [dict get $boxes $second] c0 d0 c1 d1
      set across_x [overlap $a0 $a1 $c0 $c1]
      set across_y [overlap $b0 $b1 $d0 $d1]
      set gap_x [expr { -$across_x }]
      set gap_y [expr { -$across_y }]
      if { $across_x > 0 && $across_y > 0 } {
        verdict 0 [format "%s and %s overlap by %.2f x %.2f um" $first $second $across_x $across_y]
        continue
      }
      if { $across_y > 0 } {
        set axis x
        set gap $gap_x
      } elseif { $across_x > 0 } {
        set axis y
        set gap $gap_y
      } else {
        puts [format "%s to %s %.2f um corner to corner" $first $second [expr { hypot($gap_x, $gap_y) }]]
        continue
      }

      set between {}
      foreach other $names {
        if { $other == $first || $other == $second } {
          continue
        }
        lassign [dict get $boxes $other] e0 f0 e1 f1
        if { $axis == "x" && [overlap $b0 $b1 $f0 $f1] > 0 && [overlap [expr { min($a1, $c1) }] [expr { max($a0, $c0) }] $e0 $e1] > 0 } {
          lappend between $other
        }
        if { $axis == "y" && [overlap $a0 $a1 $e0 $e1] > 0 && [overlap [expr { min($b1, $d1) }] [expr { max($b0, $d0) }] $f0 $f1] > 0 } {
          lappend between $other
        }
      }
      if { [llength $between] > 0 } {
        puts [format "%s to %s %.2f um along %s, across %s" $first $second $gap $axis [join $between ", "]]
        continue
      }
      incr channels
      verdict [expr { $gap <= $::channel_max }] \
        [format "channel between %s and %s %.2f um along %s (at most %.0f)" $first $second $gap $axis $::channel_max]
    }
  }
  if { $channels == 0 } {
    puts "no two partitions face each other"
  }
}

proc check_outline {} {
  set layout [setting OUTLINE_DB]
  if { ![file isfile $layout] || ![file readable $layout] } {
    error "cannot read $layout"
  }
  read_db $layout
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "$layout holds no design"
  }
  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  puts [format "%s: die %.2f x %.2f um" [$block getName] [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]

  # width over height, limited at the top level
  set aspect [expr { ($x1 - $x0) / ($y1 - $y0) }]
  if { [dict exists $::aspect_limits [$block getName]] } {
    lassign [dict get $::aspect_limits [$block getName]] low high
    verdict [expr { $aspect >= $low && $aspect <= $high }] \
      [format "die aspect ratio %.3f:1 (%.1f to %.1f)" $aspect $low $high]
  } else {
    puts [format "die aspect ratio %.3f:1, no limit at this level" $aspect]
  }

  set partitions {}
  set partition ""
  if { [info exists ::env(PARTITION)] } {
    set partition [string trim $::env(PARTITION)]
  }
  if { $partition != "" } {
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == $partition } {
        lappend partitions $inst
      }
    }
    if { [llength $partitions] == 0 } {
      error "the layout holds no instance of $partition"
    }
  }

  check_utilization $partitions
  if { [llength $partitions] > 0 } {
    check_channels $partitions
  }
}

if { [catch check_outline message] } {
  puts "FAIL  cannot check: $message"
  exit 2
}
if { $misses > 0 } {
  puts "outline check: $misses misses"
  exit 1
}
puts "outline check: every target met"
exit 0
