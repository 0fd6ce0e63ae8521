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

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

proc some { items } {
  set shown [lrange $items 0 7]
  if { [llength $items] > 8 } {
    lappend shown "and [expr { [llength $items] - 8 }] more"
  }
  return [join $shown ", "]
}

# a verdict on a list of faults
proc faults { faults passed failed } {
  if { [llength $faults] == 0 } {
    verdict 1 $passed
  } else {
    verdict 0 "$failed: [llength $faults] ([some $faults])"
  }
}

# the specification's bound, sampled every 5 um
set distance_max 150.0
set sample_step 5.0

# group content, by cell name without the kit's prefix
set kit_prefix sg13g2_
set group_cells { nand2_1 2 nor2_1 2 inv_1 2 buf_2 1 mux2_1 1 xor2_1 1 a21oi_1 1 sdfrbpq_1 2 }
set flop_cells { sdfrbpq_1 }
set tie_cells { tielo tiehi }

# the cell library's default fanout limit
set tie_loads_max 8

proc is_tie { kind } {
  return [expr { $kind in $::tie_cells }]
}

proc is_flop { kind } {
  return [expr { $kind in $::flop_cells }]
}

# Flop resets are tied high to keep the flops inactive, and every other
# spare input is tied low.
proc tie_for { kind pin } {
  if { [is_flop $kind] && $pin == "RESET_B" } {
    return tiehi
  }
  return tielo
}

# every terminal on a net but one
proc other_terminals { net iterm } {
  set others {}
  foreach other [$net getITerms] {
    if { $other != $iterm } {
      lappend others [pin_name $other]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend others "port [$bterm getName]"
  }
  return $others
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_spares { block } {
  set spares {}
  set unnamed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      continue
    }
    if { ![regexp {^spare_([0-9]+)_([a-z0-9]+(?:_[0-9]+)?)_([0-9]+)$} $name -> group kind copy] } {
      lappend unnamed $name
      continue
    }
    dict lappend spares $group [list $inst $kind]
  }
  return [list $spares $unnamed]
}

proc check_groups { spares unnamed planned } {
  set count [dict size $spares]
  verdict [expr { $count == $planned }] "$count spare groups ($planned planned)"
  faults $unnamed "every spare is named spare_GROUP_CELL_COPY" "spares not named spare_GROUP_CELL_COPY"

  # content and masters
  set wrong {}
  set masters {}
  foreach group [lsort -integer [dict keys $spares]] {
    set kinds {}
    foreach spare [dict get $spares $group] {
      lassign $spare inst kind
      dict incr kinds $kind
      set master [[$inst getMaster] getName]
      if { $master != "$::kit_prefix$kind" } {
        lappend masters "[$inst getName] is $master"
      }
    }
    set content {}
    foreach { kind count } $::group_cells {
      set found [expr { [dict exists $kinds $kind] ? [dict get $kinds $kind] : 0 }]
      if { $found != $count } {
        lappend content "$found $kind"
      }
      dict unset kinds $kind
    }
    foreach kind $::tie_cells {
      if { ![dict exists $kinds $kind] } {
        lappend content "no $kind"
      }
      dict unset kinds $kind
    }
    dict for { kind found } $kinds {
      lappend content "$found $kind"
    }
    if { [llength $content] > 0 } {
      lappend wrong "spare_$group holds [join $content {, }]"
    }
  }
  set planned_text [join [lmap { kind count } $::group_cells { format "%d %s" $count $kind }] ", "]
  faults $wrong "every group holds $planned_text and its ties" "groups with other content"
  faults $masters "every spare has its planned master" "spares of another master"
}

proc check_cells { block spares } {
  set counts {}
  set areas {}
  set spare_area 0.0
  foreach group [dict keys $spares] {
    foreach spare [dict get $spares $group] {
      set master [[lindex $spare 0] getMaster]
      dict incr counts [$master getName]
      set spare_area [expr { $spare_area + [master_area $master] }]
    }
  }
  foreach master [lsort [dict keys $counts]] {
    set area [expr { [dict get $counts $master] * [master_area [[ord::get_db] findMaster $master]] }]
    puts [format "  %-18s %5d %9.1f um2" $master [dict get $counts $master] $area]
  }

  set logic_area 0.0
  set logic_count 0
  foreach inst [$block getInsts] {
    if { [is_logic $inst] } {
      incr logic_count
      set logic_area [expr { $logic_area + [master_area [$inst getMaster]] }]
    }
  }
  set total 0
  dict for { master count } $counts {
    incr total $count
  }
  puts [format "spare cells %d, %.1f um2, %.2f%% of the logic cells' %.0f um2 (%d cells)" \
    $total $spare_area [expr { 100.0 * $spare_area / $logic_area }] $logic_area $logic_count]
}

# Logic cells are the standard cells apart from spares, fill, decap, tap,
# end, tie and antenna cells.
proc is_logic { inst } {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [string match spare_* [$inst getName]] } {
    return 0
  }
  set name [$master getName]
  return [expr { ![string match "$::kit_prefix*" $name] || ![is_tie [string range $name [string length $::kit_prefix] end]] }]
}

proc check_placement { spares } {
  set touch {}
  set free {}
  set unplaced {}
  foreach group [dict keys $spares] {
    foreach spare [dict get $spares $group] {
      lassign $spare inst kind
      if { [is_flop $kind] } {
        if { [$inst isDoNotTouch] } {
          lappend free "[$inst getName] is dont_touch"
        }
      } elseif { ![$inst isDoNotTouch] } {
        lappend touch "[$inst getName] is not dont_touch"
      }
      if { ![$inst isPlaced] } {
        lappend unplaced "[$inst getName] is [$inst getPlacementStatus]"
      }
    }
  }
  faults $touch "every spare gate and tie is dont_touch" "spare gates or ties without dont_touch"
  faults $free "no spare flop is dont_touch" "spare flops with dont_touch"
  faults $unplaced "every spare is placed" "spares not placed"
}

proc check_ties { spares } {
  set inputs {}
  set loads {}
  set outputs {}
  set worst 0
  set ties 0
  foreach group [dict keys $spares] {
    foreach spare [dict get $spares $group] {
      lassign $spare inst kind
      if { [is_tie $kind] } {
        incr ties
        foreach iterm [$inst getITerms] {
          if { ![$iterm isOutputSignal] } {
            continue
          }
          set net [$iterm getNet]
          if { $net == "NULL" } {
            puts "[pin_name $iterm] drives no net"
            continue
          }
          set others [other_terminals $net $iterm]
          set worst [expr { max($worst, [llength $others]) }]
          if { [llength $others] > $::tie_loads_max } {
            lappend loads "[pin_name $iterm] drives [llength $others] loads"
          }
          foreach other [$net getITerms] {
            if { $other == $iterm } {
              continue
            }
            set load [$other getInst]
            if { ![string match spare_* [$load getName]] || ![$other isInputSignal] } {
              lappend loads "[pin_name $iterm] drives [pin_name $other]"
            }
          }
          foreach bterm [$net getBTerms] {
            lappend loads "[pin_name $iterm] drives port [$bterm getName]"
          }
        }
        continue
      }

      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          set tie [tie_for $kind [[$iterm getMTerm] getName]]
          set net [$iterm getNet]
          if { $net == "NULL" } {
            lappend inputs "[pin_name $iterm] is unconnected"
            continue
          }
          set drivers {}
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              lappend drivers [$other getInst]
            }
          }
          set wanted "spare_${group}_${tie}_*"
          if { [llength $drivers] != 1 || [llength [$net getBTerms]] > 0
               || ![string match $wanted [[lindex $drivers 0] getName]]
               || [[[lindex $drivers 0] getMaster] getName] != "$::kit_prefix$tie" } {
            lappend inputs "[pin_name $iterm] is on [$net getName], not on a $tie of spare_$group alone"
          }
        } elseif { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
          if { $net != "NULL" && [llength [other_terminals $net $iterm]] > 0 } {
            lappend outputs "[pin_name $iterm] drives [$net getName] ([some [other_terminals $net $iterm]])"
          }
        }
      }
    }
  }
  puts "$ties spare ties, at most $worst loads on one"
  faults $inputs "every spare input is on a tie of its own group, RESET_B of the flops high and the rest low" \
    "spare inputs not on the right tie of their group"
  faults $loads "every spare tie drives at most $::tie_loads_max spare inputs and nothing else" \
    "spare ties over $::tie_loads_max loads or on other terminals"
  faults $outputs "every spare output is open" "spare outputs on a net"
}

# group boxes and centres, in microns
proc group_boxes { spares } {
  set boxes {}
  foreach group [lsort -integer [dict keys $spares]] {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach spare [dict get $spares $group] {
      set box [[lindex $spare 0] getBBox]
      set x0 [expr { min($x0, [um [$box xMin]]) }]
      set y0 [expr { min($y0, [um [$box yMin]]) }]
      set x1 [expr { max($x1, [um [$box xMax]]) }]
      set y1 [expr { max($y1, [um [$box yMax]]) }]
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc check_extent { boxes } {
  set widest ""
  set tallest ""
  set width 0.0
  set height 0.0
  dict for { group box } $boxes {
    lassign $box x0 y0 x1 y1
    if { $x1 - $x0 > $width } {
      set width [expr { $x1 - $x0 }]
      set widest $group
    }
    if { $y1 - $y0 > $height } {
      set height [expr { $y1 - $y0 }]
      set tallest $group
    }
  }
  puts [format "largest group extent %.2f um wide (spare_%s) and %.2f um high (spare_%s)" \
    $width $widest $height $tallest]
}

# Each row that holds logic is sampled at mid-height every sample_step
# along its length, leaving out points on a macro or partition, and each
# point is measured to the nearest group centre.
proc check_distance { block boxes } {
  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    error "the layout has no rows"
  }

  # rows by the y of their bottom edge
  set rows_at {}
  foreach row $rows {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $row
  }
  set logic_rows {}
  foreach inst [$block getInsts] {
    if { ![is_logic $inst] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    while { $y < [$box yMax] && [dict exists $rows_at $y] } {
      set next [$box yMax]
      foreach row [dict get $rows_at $y] {
        set row_box [$row getBBox]
        if { [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax] } {
          dict set logic_rows $row 1
        }
        set next [$row_box yMax]
      }
      set y $next
    }
  }
  if { [dict size $logic_rows] == 0 } {
    error "no row holds a logic cell"
  }

  set blocks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend blocks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set centres {}
  dict for { group box } $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list $group [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }

  set worst -1.0
  set points 0
  foreach row [dict keys $logic_rows] {
    set box [$row getBBox]
    set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
    set covers {}
    foreach macro $blocks {
      lassign $macro a0 b0 a1 b1
      if { $y >= $b0 && $y <= $b1 } {
        lappend covers [list $a0 $a1]
      }
    }
    set near {}
    foreach centre $centres {
      lassign $centre group cx cy
      lappend near [list [expr { ($y - $cy) ** 2 }] $cx $group]
    }
    set near [lsort -real -index 0 $near]
    set pitch [expr { round($::sample_step * [$block getDbUnitsPerMicron]) }]
    set steps [expr { ([$box xMax] - [$box xMin]) / $pitch }]
    for { set step 0 } { $step <= $steps } { incr step } {
      set x [um [expr { [$box xMin] + $step * $pitch }]]
      set covered 0
      foreach cover $covers {
        if { $x >= [lindex $cover 0] && $x <= [lindex $cover 1] } {
          set covered 1
          break
        }
      }
      if { $covered } {
        continue
      }
      incr points
      set best Inf
      set nearest ""
      foreach item $near {
        lassign $item dy2 cx group
        if { $dy2 >= $best } {
          break
        }
        set distance2 [expr { $dy2 + ($x - $cx) ** 2 }]
        if { $distance2 < $best } {
          set best $distance2
          set nearest $group
        }
      }
      if { $best > $worst } {
        set worst $best
        set where [list $x $y [$row getName] $nearest]
      }
    }
  }
  if { $points == 0 } {
    error "every sample of the logic rows falls on a macro"
  }
  set worst [expr { sqrt($worst) }]
  lassign $where x y row group
  puts [format "%d logic rows of %d, %d points every %.0f um" [dict size $logic_rows] [llength $rows] $points $::sample_step]
  verdict [expr { $worst <= $::distance_max }] \
    [format "largest distance from a logic row to a group centre %.1f um at (%.1f, %.2f) on %s, nearest spare_%s (at most %.0f)" \
      $worst $x $y $row $group $::distance_max]
}

proc check_spares {} {
  set layout [setting SPARES_DB]
  set planned [setting SPARES_GROUPS]
  if { ![string is integer -strict $planned] || $planned <= 0 } {
    error "SPARES_GROUPS is $planned, not a number of groups"
  }
  if { ![file isfile $layout] || ![file readable $layout] } {
    error "cannot read $layout"
  }
  read_db $layout
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "$layout holds no design"
  }
  puts "[$block getName]: spare cells of $layout"

  lassign [find_spares $block] spares unnamed
  if { [dict size $spares] == 0 } {
    error "$layout holds no instance named spare_*"
  }
  check_groups $spares $unnamed $planned
  check_cells $block $spares
  check_placement $spares
  check_ties $spares
  set boxes [group_boxes $spares]
  check_extent $boxes
  check_distance $block $boxes
}

if { [catch check_spares message] } {
  puts "FAIL  cannot check: $message"
  exit 2
}
if { $misses > 0 } {
  puts "spare check: $misses misses"
  exit 1
}
puts "spare check: every target met"
exit 0
