# openroad -no_init -exit scripts/extract_parasitics.tcl
# env: EXTRACT_DEF, EXTRACT_LEFS (technology LEF first), EXTRACT_TOP, EXTRACT_RULES,
#   EXTRACT_CUT_LEF, EXTRACT_SCALES (corner and capacitance factor pairs), EXTRACT_OUT
# Writes EXTRACT_OUT/netlist.v and EXTRACT_OUT/CORNER.spef for each corner.

proc give_up { text } {
  puts "FAIL  extraction: $text"
  exit 2
}

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    give_up "$name is not given"
  }
  return [string trim $::env($name)]
}

proc readable { path } {
  if { ![file isfile $path] || ![file readable $path] } {
    give_up "cannot read $path"
  }
  return $path
}

# layout
foreach lef [setting EXTRACT_LEFS] {
  read_lef [readable $lef]
}
read_def [readable [setting EXTRACT_DEF]]
set block [ord::get_db_block]
if { [$block getName] != [setting EXTRACT_TOP] } {
  give_up "the layout is of [$block getName], not of [setting EXTRACT_TOP]"
}

# via resistances
# The kit's technology LEF gives each cut layer's resistance. The flow's
# databases carry other values, so the cut layers take the kit's here.
set channel [open [readable [setting EXTRACT_CUT_LEF]]]
set layer ""
set type ""
set cuts {}
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set type ""
  } elseif { $layer != "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind] } {
    set type $kind
  } elseif { $type == "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    dict set cuts $layer $ohms
  } elseif { $layer != "" && [regexp "^\\s*END\\s+$layer\\s*$" $line] } {
    set layer ""
  }
}
close $channel
if { [dict size $cuts] == 0 } {
  give_up "[setting EXTRACT_CUT_LEF] gives no cut layer resistance"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] != "CUT" } {
    continue
  }
  if { ![dict exists $cuts [$layer getName]] } {
    give_up "the kit gives no resistance for the cut layer [$layer getName]"
  }
  $layer setResistance [dict get $cuts [$layer getName]]
  puts [format "cut layer %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
}

# netlist
# Only masters without a signal pin stay out, so the antenna diodes are kept
# with their pin loads.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
set out [setting EXTRACT_OUT]
file mkdir $out
write_verilog -remove_cells $physical $out/netlist.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [readable [setting EXTRACT_RULES]]
write_spef $out/nominal.spef

# corners
# Each corner's file is the nominal extraction with its capacitance unit
# scaled, which the timer applies to every capacitance of the file.
set channel [open $out/nominal.spef]
set nominal [read $channel]
close $channel
if { ![regexp -line {^\*C_UNIT\s+1\s+PF$} $nominal] } {
  give_up "the extraction does not give its capacitance in PF"
}
foreach {corner scale} [setting EXTRACT_SCALES] {
  if { ![string is double -strict $scale] || $scale <= 0 } {
    give_up "the scale '$scale' of $corner is not a factor"
  }
  regsub -line {^\*C_UNIT\s+1\s+PF$} $nominal "*C_UNIT $scale PF" scaled
  set channel [open $out/$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  puts "wrote $out/$corner.spef, capacitance times $scale"
}
file delete $out/nominal.spef
puts "PASS  extraction of [$block getName]"
exit 0
