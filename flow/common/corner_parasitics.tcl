# Sign-off extracts a layout once, with the kit's rules and the technology
# LEF's via resistances, and reads that extraction at the slow corner with
# 1.12 times its capacitance and at the fast corner with 0.88 times. The
# flow scales its estimates and its own extraction by the same factors.
proc corner_capacitance_factor { corner } {
  switch -- $corner {
    slow { return 1.12 }
    typ { return 1.0 }
    fast { return 0.88 }
  }
  utl::error FLW 940 "no capacitance factor for corner $corner"
}

proc session_corners {} {
  if { [info exists ::env(CORNERS)] } {
    return $::env(CORNERS)
  }
  return {}
}

# The nominal SPEF is copied once for each corner with its capacitance unit
# scaled, as sign-off writes its own, and each copy is read for its corner.
# The copies stand beside the nominal file as NAME_CORNER.spef.
proc read_corner_spef { spef } {
  set in [open $spef]
  set text [read $in]
  close $in
  if { ![regexp -lineanchor {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit] } {
    utl::error FLW 941 "$spef has no *C_UNIT line"
  }

  set root [file rootname $spef]
  foreach corner {slow typ fast} {
    set scaled [format "*C_UNIT %.6g %s" [expr { $value * [corner_capacitance_factor $corner] }] $unit]
    set out [open ${root}_$corner.spef w]
    puts -nonewline $out [string map [list $line $scaled] $text]
    close $out
  }

  set corners [session_corners]
  if { [llength $corners] == 0 } {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner ${root}_$corner.spef
  }
}

# A copy of the extraction rules with every capacitance scaled for one
# corner, for a step that extracts by itself and gives every corner the same
# parasitics. The resistance tables stay as they are. Scaling the rules gives
# the same result as scaling the capacitance unit of the nominal SPEF.
proc corner_rules { corner } {
  set factor [corner_capacitance_factor $corner]
  set target [file join $::env(RESULTS_DIR) rcx_$corner.rules]
  set in [open $::env(RCX_RULES)]
  set out [open $target w]
  set capacitance 0
  while { [gets $in line] >= 0 } {
    if { [regexp {^Metal \d+ RESOVER} $line] } {
      set capacitance 0
    } elseif { [regexp {^Metal \d+ } $line] } {
      set capacitance 1
    }

    # distance, coupling, fringe and resistance per entry
    if { $capacitance && [llength $line] == 4 && [string is double -strict [lindex $line 0]] } {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr { $coupling * $factor }] \
        [expr { $fringe * $factor }] $resistance]
    }
    puts $out $line
  }
  close $in
  close $out
  return $target
}
