read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# dont_touch marks of the edited database
set marks [open $::env(ECO_OUT)/dont_touch.txt]
while { [gets $marks line] >= 0 } {
  lassign $line kind name
  if { $kind == "inst" } {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if { $object == "NULL" } {
    utl::error FLW 985 "dont_touch $kind $name is not in the spliced layout"
  }
  $object setDoNotTouch 1
}
close $marks

set changed {}
set names [open $::env(ECO_CHANGED)]
while { [gets $names name] >= 0 } {
  lappend changed $name
}
close $names

# checks of the spliced layout
set faults 0
set count [check_wiring -verbose]
utl::info FLW 986 "wiring faults: $count"
incr faults $count

set count [check_antennas -report_file $out/antennas.rpt]
utl::info FLW 987 "antenna violations: $count"
incr faults $count

drt::check_drc -output_file $out/drc.rpt
set count [llength [[$block findMarkerCategory DRC] getAllMarkers]]
utl::info FLW 988 "routing rule violations: $count"
incr faults $count

# wire of the changed nets by layer, for the run record
report_wire_length -net $changed -detailed_route -verbose -file $out/wire_length.txt

if { $faults > 0 } {
  utl::error FLW 989 "the spliced layout has $faults faults"
}
write_db $::env(ECO_DATABASE_OUT)
