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
set aspect_limits { squilla_fmt {1.8 2.2} squilla_fmt_1k {1.8 2.2} }

# windowed density, with each level's bound from its global route
set window_size 50.0
set window_step 25.0
set density_limits { fmt_port 80.0 squilla_fmt 66.0 squilla_fmt_1k 66.0 }

# A window less than half free is left out, because its figure rests on a
# few rows beside a macro that hold the ties and buffers of its pins, such
# as the 15.8 um under each memory at the top.
set window_free_min 0.5

proc check_utilization { partitions } {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]

  # Fill and decap fillers (LEF class CORE SPACER) only take the gaps that
  # placement left, so they are not counted. Tie, antenna, tap, end and
  # spare cells count as standard cells.
  set kinds { cells 0 spacers 0 taps 0 antennas 0 macros 0 unplaced 0 spares 0 }
  set areas { cells 0.0 spacers 0.0 taps 0.0 antennas 0.0 macros 0.0 spares 0.0 }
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
    if { $kind == "cells" && [string match spare_* [$inst getName]] } {
      dict incr kinds spares
      dict set areas spares [expr { [dict get $areas spares] + [master_area $master] }]
    }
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
  puts [format "standard cells %d, %.0f um2 (tap and end cells %d, antenna cells %d, spare cells %d of %.0f um2)" \
    [expr { [dict get $kinds cells] + [dict get $kinds taps] + [dict get $kinds antennas] }] $standard \
    [dict get $kinds taps] [dict get $kinds antennas] [dict get $kinds spares] [dict get $areas spares]]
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

# area of the union of boxes {x0 y0 x1 y1}
proc union_area { boxes } {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if { $a0 <= $left && $a1 >= $right } {
        lappend spans [list $b0 $b1]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if { $high > $reach } {
        set covered [expr { $covered + $high - max($low, $reach) }]
        set reach $high
      }
    }
    set area [expr { $area + ($right - $left) * $covered }]
  }
  return $area
}

proc clip { box window } {
  lassign $box a0 b0 a1 b1
  lassign $window c0 d0 c1 d1
  set x0 [expr { max($a0, $c0) }]
  set y0 [expr { max($b0, $d0) }]
  set x1 [expr { min($a1, $c1) }]
  set y1 [expr { min($b1, $d1) }]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Share of the routing tracks that the global route took in the gcells of a
# window that lie wholly in its free area, blocked tracks included, and the
# fullest of those gcells in either direction. TopMetal1 has only two tracks
# in a gcell, so single layers are not compared.
proc route_usage { window obstacles } {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend layers $layer
    }
  }
  set used 0.0
  set tracks 0.0
  set fullest 0.0
  set gcells 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [um [lindex $xs $i]]
    set x1 [um [lindex $xs [expr { $i + 1 }]]]
    if { $x0 < [lindex $window 0] || $x1 > [lindex $window 2] } {
      continue
    }
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [um [lindex $ys $j]]
      set y1 [um [lindex $ys [expr { $j + 1 }]]]
      if { $y0 < [lindex $window 1] || $y1 > [lindex $window 3] } {
        continue
      }
      set gcell [list $x0 $y0 $x1 $y1]
      set blocked 0
      foreach box $obstacles {
        if { [clip $box $gcell] != {} } {
          set blocked 1
          break
        }
      }
      if { $blocked } {
        continue
      }
      incr gcells
      set direction_used { HORIZONTAL 0.0 VERTICAL 0.0 }
      set direction_tracks { HORIZONTAL 0.0 VERTICAL 0.0 }
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $i $j]
        if { $capacity > 0 } {
          set usage [$grid getUsage $layer $i $j]
          set direction [$layer getDirection]
          dict set direction_used $direction [expr { [dict get $direction_used $direction] + $usage }]
          dict set direction_tracks $direction [expr { [dict get $direction_tracks $direction] + $capacity }]
          set used [expr { $used + $usage }]
          set tracks [expr { $tracks + $capacity }]
        }
      }
      foreach direction {HORIZONTAL VERTICAL} {
        if { [dict get $direction_tracks $direction] > 0 } {
          set fullest [expr { max($fullest, [dict get $direction_used $direction] / [dict get $direction_tracks $direction]) }]
        }
      }
    }
  }
  if { $tracks == 0 } {
    return {}
  }
  return [list [expr { 100.0 * $used / $tracks }] [expr { 100.0 * $fullest }] $gcells]
}

# Cell area over free area in square windows at half their size apart. Free
# area is the window less macros, partitions and hard blockages. Fill and
# decap cells are left out, every other cell counts where it stands, spare
# cells included.
proc check_density {} {
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  set size $::window_size
  set step $::window_step

  set obstacles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend obstacles [box_um [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
      lappend obstacles [box_um [$blockage getBBox]]
    }
  }

  # tiles of one step, the last row and column ending at the core edge
  set columns [expr { int(ceil(($x1 - $x0) / $step - 1e-6)) }]
  set rows [expr { int(ceil(($y1 - $y0) / $step - 1e-6)) }]
  set xs {}
  for {set i 0} {$i < $columns} {incr i} {
    lappend xs [expr { $x0 + $i * $step }]
  }
  lappend xs $x1
  set ys {}
  for {set j 0} {$j < $rows} {incr j} {
    lappend ys [expr { $y0 + $j * $step }]
  }
  lappend ys $y1

  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set tile [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr { $i + 1 }]] [lindex $ys [expr { $j + 1 }]]]
      set covered {}
      foreach box $obstacles {
        set part [clip $box $tile]
        if { $part != {} } {
          lappend covered $part
        }
      }
      lassign $tile a0 b0 a1 b1
      set free($i,$j) [expr { ($a1 - $a0) * ($b1 - $b0) - [union_area $covered] }]
      set cells($i,$j) 0.0
      set spares($i,$j) 0.0
    }
  }

  set spare_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_SPACER" || ![$inst isPlaced] } {
      continue
    }
    set spare [string match spare_* [$inst getName]]
    incr spare_count $spare
    set box [box_um [$inst getBBox]]
    lassign $box a0 b0 a1 b1
    set first_column [expr { max(0, min($columns - 1, int(($a0 - $x0) / $step))) }]
    set last_column [expr { max(0, min($columns - 1, int(($a1 - $x0) / $step))) }]
    set first_row [expr { max(0, min($rows - 1, int(($b0 - $y0) / $step))) }]
    set last_row [expr { max(0, min($rows - 1, int(($b1 - $y0) / $step))) }]
    for {set i $first_column} {$i <= $last_column} {incr i} {
      for {set j $first_row} {$j <= $last_row} {incr j} {
        set tile [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr { $i + 1 }]] [lindex $ys [expr { $j + 1 }]]]
        set part [clip $box $tile]
        if { $part != {} } {
          lassign $part c0 d0 c1 d1
          set area [expr { ($c1 - $c0) * ($d1 - $d0) }]
          set cells($i,$j) [expr { $cells($i,$j) + $area }]
          if { $spare } {
            set spares($i,$j) [expr { $spares($i,$j) + $area }]
          }
        }
      }
    }
  }

  # windows of two by two tiles
  set windows {}
  set narrow {}
  for {set i 0} {$i < $columns - 1} {incr i} {
    for {set j 0} {$j < $rows - 1} {incr j} {
      set window [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr { $i + 2 }]] [lindex $ys [expr { $j + 2 }]]]
      lassign $window a0 b0 a1 b1
      set free_area 0.0
      set cell_area 0.0
      set spare_area 0.0
      foreach tile [list "$i,$j" "[expr { $i + 1 }],$j" "$i,[expr { $j + 1 }]" "[expr { $i + 1 }],[expr { $j + 1 }]"] {
        set free_area [expr { $free_area + $free($tile) }]
        set cell_area [expr { $cell_area + $cells($tile) }]
        set spare_area [expr { $spare_area + $spares($tile) }]
      }
      set share [expr { $free_area / (($a1 - $a0) * ($b1 - $b0)) }]
      if { $share < $::window_free_min } {
        if { $free_area > 0 } {
          lappend narrow [list [expr { 100.0 * $cell_area / $free_area }] $window $share]
        }
        continue
      }
      lappend windows [list [expr { 100.0 * $cell_area / $free_area }] $window $cell_area $free_area $spare_area]
    }
  }
  if { [llength $windows] == 0 } {
    error "no density window has [expr { round(100 * $::window_free_min) }]% free area"
  }
  set windows [lsort -real -decreasing -index 0 $windows]

  puts [format "density windows %.0f um at a %.0f um step: %d measured, %d with less than %.0f%% free area left out" \
    $size $step [llength $windows] [expr { $columns * $rows - $columns - $rows + 1 - [llength $windows] }] \
    [expr { 100 * $::window_free_min }]]
  puts "spare cells $spare_count, counted where they stand"
  if { [llength $narrow] > 0 } {
    lassign [lindex [lsort -real -decreasing -index 0 $narrow] 0] density box share
    puts [format "densest window left out %.1f%% at %.2f %.2f um, %.0f%% free" $density {*}[lrange $box 0 1] [expr { 100 * $share }]]
  }
  set edges {0 40 50 60 70 80}
  set counts {}
  foreach window $windows {
    set density [lindex $window 0]
    set bin 0
    foreach edge $edges {
      if { $density >= $edge } {
        set bin $edge
      }
    }
    dict incr counts $bin
  }
  set histogram {}
  foreach low $edges high [concat [lrange $edges 1 end] {{}}] {
    set label [expr { $low == 0 ? "under $high%" : $high == "" ? "$low% and over" : "$low to $high%" }]
    lappend histogram "$label [expr { [dict exists $counts $low] ? [dict get $counts $low] : 0 }]"
  }
  puts "windows by density: [join $histogram {, }]"

  if { [$block getGCellGrid] == "NULL" } {
    verdict 0 "the layout holds no global route usage"
  }
  foreach window [lrange $windows 0 2] {
    lassign $window density box cell_area free_area spare_area
    lassign $box a0 b0 a1 b1
    set line [format "window %.2f %.2f to %.2f %.2f um: %.1f%% = %.0f / %.0f um2, spare cells %.0f um2" \
      $a0 $b0 $a1 $b1 $density $cell_area $free_area $spare_area]
    if { [$block getGCellGrid] != "NULL" } {
      set usage [route_usage $box $obstacles]
      if { $usage == {} } {
        append line ", no free gcell"
      } else {
        lassign $usage mean fullest gcells
        append line [format ", global route %.0f%% of the tracks in %d gcells, fullest gcell %.0f%% in one direction" $mean $gcells $fullest]
      }
    }
    puts $line
  }

  set name [$block getName]
  if { ![dict exists $::density_limits $name] } {
    error "no density bound for $name"
  }
  set limit [dict get $::density_limits $name]
  lassign [lindex $windows 0] density box
  verdict [expr { $density <= $limit }] \
    [format "largest window density %.1f%% at %.2f %.2f um (at most %.0f%%)" $density {*}[lrange $box 0 1] $limit]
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
  check_density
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
