# tclsh splice.tcl EDIT_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
lassign $argv edit_def routed_def changed_list out_def

proc fail { message } {
  puts stderr "splice: $message"
  exit 1
}

# the NETS entries of a DEF by net name, and its VIAS section
proc read_def { path } {
  set in [open $path]
  set entries {}
  set vias {}
  set section ""
  set name ""
  while { [gets $in line] >= 0 } {
    if { [regexp {^(VIAS|NETS) } $line -> section] } {
      continue
    }
    if { [regexp {^END (VIAS|NETS)} $line] } {
      set section ""
      continue
    }
    if { $section == "VIAS" } {
      append vias $line "\n"
    } elseif { $section == "NETS" } {
      if { [regexp {^\s+- (\S+)} $line -> name] } {
        dict set entries $name {}
      }
      dict append entries $name $line "\n"
    }
  }
  close $in
  return [list $entries $vias]
}

set changed {}
set in [open $changed_list]
while { [gets $in name] >= 0 } {
  dict set changed $name 1
}
close $in

lassign [read_def $edit_def] edit_entries edit_vias
lassign [read_def $routed_def] routed_entries routed_vias
if { $edit_vias != $routed_vias } {
  fail "the scratch session changed the via definitions"
}

# each changed net keeps its connections and takes its new wiring
dict for {name flag} $changed {
  if { ![dict exists $edit_entries $name] || ![dict exists $routed_entries $name] } {
    fail "changed net $name is missing from a DEF"
  }
  set pins [lindex [split [dict get $edit_entries $name] "\n"] 0]
  set routed_pins [lindex [split [dict get $routed_entries $name] "\n"] 0]
  if { [regsub { ;$} $pins {}] != [regsub {( \+ ROUTED.*| ;)$} $routed_pins {}] } {
    fail "net $name has other connections in the scratch session"
  }
}

set in [open $edit_def]
set out [open $out_def w]
set section ""
set skip 0
set spliced 0
while { [gets $in line] >= 0 } {
  if { [regexp {^NETS } $line] } {
    set section NETS
  } elseif { [regexp {^END NETS} $line] } {
    set section ""
    set skip 0
  }
  if { $section == "NETS" && [regexp {^\s+- (\S+)} $line -> name] } {
    set skip [dict exists $changed $name]
    if { $skip } {
      puts -nonewline $out [dict get $routed_entries $name]
      incr spliced
    }
  }
  if { !$skip } {
    puts $out $line
  }
}
close $in
close $out

if { $spliced != [dict size $changed] } {
  fail "$spliced of [dict size $changed] changed nets spliced"
}
puts "splice: wiring of $spliced changed nets taken from [file tail $routed_def]"
