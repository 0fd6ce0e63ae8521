read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

# the kit's fanout limit
set fanout_max 8

# Wires above this routing level would be routed anew on Metal1 to Metal4
# alone, which changes the layers that the change must leave as they are.
set top_level 4

proc fail { message } {
  utl::error FLW 980 $message
}

proc driver_count { net } {
  set count 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

# highest routing level that a net's wire reaches, vias counted by their top layer
proc wire_top_level { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr { max($top, $level) }]
  }
  return $top
}

# spare map
set rows {}
set map [open $::env(ECO_MAP)]
gets $map header
if { [lrange [split $header "\t"] 0 4] != {term instance master pin net} } {
  fail "$::env(ECO_MAP) has no header term, instance, master, pin, net"
}
while { [gets $map line] >= 0 } {
  if { [string trim $line] == "" } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] < 5 } {
    fail "spare map line not read: $line"
  }
  lappend rows [lrange $fields 1 4]
}
close $map

# instances and pins
set spares {}
foreach row $rows {
  lassign $row name master_name pin net_name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    fail "no instance $name"
  }
  if { [[$inst getMaster] getName] != $master_name } {
    fail "$name is [[$inst getMaster] getName], not $master_name"
  }
  if { [$inst findITerm $pin] == "NULL" } {
    fail "$name has no pin $pin"
  }
  if { [string match spare_* $name] } {
    dict set spares $name $inst
  } elseif { !([string match sg13g2_sdfrbpq_* $master_name] && $pin in {D SCD}) } {
    fail "$name/$pin: only the data and scan inputs of the logic's flops may be moved"
  }
}

# Every input of a used spare is named, so that none stays on its tie by
# mistake. A tie that stays is named with its tie net.
dict for {name inst} $spares {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { [lsearch -exact -index 2 [lsearch -all -inline -exact -index 0 $rows $name] $pin] < 0 } {
      fail "$name/$pin is not in the spare map"
    }
  }
}

# every new net needs a driver in the map
foreach row $rows {
  lassign $row name master_name pin net_name
  if { [$block findNet $net_name] != "NULL" } {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  if { [$iterm isOutputSignal] } {
    dict incr new_drivers $net_name
  } else {
    dict lappend new_loads $net_name "$name/$pin"
  }
}
if { [info exists new_loads] } {
  dict for {net_name loads} $new_loads {
    if { ![info exists new_drivers] || ![dict exists $new_drivers $net_name] } {
      fail "new net $net_name has no driver in the map ([join $loads {, }])"
    }
  }
}

# loads before the change
set changed {}
set before {}
foreach row $rows {
  lassign $row name master_name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  foreach net [list $old [$block findNet $net_name]] {
    if { $net != "NULL" && ![dict exists $before [$net getName]] } {
      dict set before [$net getName] [load_count $net]
    }
  }
}

# Spare gates and tie nets are dont_touch, which forbids a new connection.
# The marks are taken off while the pins are moved and put back after.
set marked {}
foreach object [concat [dict values $spares] [$block getNets]] {
  if { [$object isDoNotTouch] } {
    lappend marked $object
    $object setDoNotTouch 0
  }
}

# connections
set created {}
foreach row $rows {
  lassign $row name master_name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  set old [$iterm getNet]
  if { $old == $net } {
    continue
  }
  if { $old != "NULL" } {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name $net
}

foreach object $marked {
  $object setDoNotTouch 1
}

# a net that reaches a clock pin is a clock net
foreach net_name $created {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" } {
      $net setSigType CLOCK
    }
  }
}

# checks of every changed net
set table [open $out/changed_nets.tsv w]
puts $table "net\tloads_before\tloads_after\twire_top_level"
dict for {net_name net} $changed {
  set loads [load_count $net]
  set drivers [driver_count $net]
  set was [expr { [dict exists $before $net_name] && $net_name ni $created ? [dict get $before $net_name] : "new" }]
  set level [wire_top_level $net]
  puts $table "$net_name\t$was\t$loads\t$level"
  if { $drivers != 1 } {
    fail "$net_name has $drivers drivers"
  }
  if { $loads > $fanout_max } {
    fail "$net_name has $loads loads, over the limit of $fanout_max"
  }
  if { $level > $top_level } {
    fail "$net_name has wire above Metal$top_level, which a route on Metal1 to Metal$top_level would remove"
  }
}
close $table

# wire of the changed nets in 1.1, for the run record
set routed {}
dict for {net_name net} $changed {
  if { [$net getWire] != "NULL" } {
    lappend routed $net_name
  }
}
report_wire_length -net $routed -detailed_route -verbose -file $out/wire_length_before.txt

# The changed nets lose their wires and are routed again as a whole.
set names [open $out/changed_nets.txt w]
dict for {net_name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $names $net_name
}
close $names

# DEF keeps no dont_touch marks, so they are listed for the database that is
# read back from the spliced DEF
set marks [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    puts $marks "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    puts $marks "net [$net getName]"
  }
}
close $marks

utl::info FLW 981 "spare map: [llength $rows] connections on [dict size $spares] spares, [llength $created] new nets, [dict size $changed] nets to route"
write_db $out/edit.odb
write_def $out/edit.def
