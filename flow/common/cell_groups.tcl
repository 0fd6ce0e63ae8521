# clock root behind buffers, inverters and clock gates
proc clock_root { net } {
  global clock_root_cache
  set seen {}
  set root unknown
  while { $net != "NULL" } {
    if { [info exists clock_root_cache($net)] } {
      set root $clock_root_cache($net)
      break
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      set root [$net getName]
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
    } elseif { [regexp {^sg13g2_s?lgcp} $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  foreach visited $seen {
    set clock_root_cache($visited) $root
  }
  return $root
}

# registers by clock root
proc clock_seeds {} {
  set seeds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock != "NULL" && [$clock getNet] != "NULL" && [regexp {dfrbp} [[$inst getMaster] getName]] } {
      dict set seeds $inst [clock_root [$clock getNet]]
    }
  }
  return $seeds
}

# named cells by their unit, the first level of the hierarchy in the name
proc unit_seeds {} {
  set seeds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set dot [string first . $name]
    if { $dot > 0 && ![[$inst getMaster] isBlock] } {
      dict set seeds $inst [string range $name 0 [expr { $dot - 1 }]]
    }
  }
  return $seeds
}

# Group of each cell. Synthesis names registers but leaves most gates
# unnamed, so a cell outside the seeds joins the group that most of its
# neighbours belong to. Nets of more than 32 pins (clocks, resets, enables)
# cast no votes.
proc group_members { seeds } {
  set block [ord::get_db_block]
  set group_of $seeds
  set open {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && ![dict exists $group_of $inst] } {
      lappend open $inst
    }
  }

  for {set pass 0} {$pass < 4 && [llength $open] > 0} {incr pass} {
    set left {}
    foreach inst $open {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getITermCount] > 32 } {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if { $neighbour != $inst && [dict exists $group_of $neighbour] } {
            dict incr votes [dict get $group_of $neighbour]
          }
        }
      }
      if { [dict size $votes] == 0 } {
        lappend left $inst
      } else {
        dict set group_of $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
      }
    }
    set open $left
  }
  foreach inst $open {
    dict set group_of $inst {}
  }
  return $group_of
}

# cell area of each group
proc group_areas { seeds } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set group_of [group_members $seeds]
  set areas [dict create]
  dict for {inst group} $group_of {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    if { [dict exists $areas $group] } {
      set area [expr { $area + [dict get $areas $group] }]
    }
    dict set areas $group $area
  }
  return $areas
}

# summed area of the groups whose names match any of the patterns
proc groups_area { areas patterns } {
  set sum 0.0
  dict for {group area} $areas {
    foreach pattern $patterns {
      if { [string match $pattern $group] } {
        set sum [expr { $sum + $area }]
        break
      }
    }
  }
  return $sum
}
