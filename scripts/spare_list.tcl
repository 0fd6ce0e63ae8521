read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# orientations as DEF names them
set compass { R0 N R180 S R90 W R270 E MY FN MX FS MXR90 FW MYR90 FE }

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![regexp {^spare_([0-9]+)_} $name -> group] } {
    puts "spare $name has no group number"
    exit 1
  }
  if { ![$inst isPlaced] } {
    puts "spare $name is not placed"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $group [[$inst getMaster] getName] \
    [format %.3f [expr { double($x) / $dbu }]] [format %.3f [expr { double($y) / $dbu }]] [dict get $compass [$inst getOrient]]]
}
if { [llength $rows] == 0 } {
  puts "the layout holds no spare cell"
  exit 1
}

set file [open $::env(HANDOFF_SPARES) w]
puts $file "instance,group,type,x,y,orientation"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [join $row ,]
}
close $file
puts "[llength $rows] spare cells"
