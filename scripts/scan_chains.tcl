# CHAIN_DATABASE=6_final.odb CHAIN_REPORT=chains.txt [CHAIN_MEMBERS=members.txt]
#   [CHAIN_BLOCKS="fmt_port=chains.txt ..."], run as a script of the place and route
#   tool (tools/README.rst), which reads the database
# Each line of the report is a chain, its length in flops and 1 where the path
# from scan_in to scan_out inverts. A partition's chains count with the
# lengths of its own report.

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL scan chains: $name is not given"
    exit 2
  }
  return $::env($name)
}

proc broken { chain text } {
  puts "FAIL scan chain $chain: $text"
  exit 1
}

# Scan elements that a net reaches through buffers and inverters: scan
# inputs of flops, scan inputs of partitions and scan output ports. Antenna
# diodes, functional inputs and other ports end a branch.
proc scan_loads { net inverted } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      if { [regexp {^scan_in\[([0-9]+)\]$} $pin -> index] } {
        lappend loads [list block $inst $index $inverted]
      }
    } elseif { [string match sg13g2_sdfrbp* [$master getName]] } {
      if { $pin == "SCD" } {
        lappend loads [list flop $inst {} $inverted]
      }
    } elseif { [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName] -> kind] } {
      set flip [expr { $kind == "inv" ? !$inverted : $inverted }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[scan_loads [$output getNet] $flip]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] } {
      lappend loads [list port $bterm $index $inverted]
    }
  }
  return $loads
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

set database [setting CHAIN_DATABASE]
if { ![file readable $database] } {
  puts "FAIL scan chains: $database cannot be read"
  exit 2
}
read_db $database
set block [ord::get_db_block]

# partition chain lengths
set block_chains [dict create]
if { [info exists ::env(CHAIN_BLOCKS)] } {
  foreach entry $::env(CHAIN_BLOCKS) {
    lassign [split $entry =] master report
    if { ![file readable $report] } {
      puts "FAIL scan chains: the chain report $report of $master cannot be read"
      exit 2
    }
    set channel [open $report]
    while { [gets $channel line] >= 0 } {
      if { [scan $line "%d %d %d" chain length inverted] != 3 } {
        puts "FAIL scan chains: line \"$line\" of $report cannot be parsed"
        exit 2
      }
      dict set block_chains $master $chain [list $length $inverted]
    }
    close $channel
  }
}

set report [open [setting CHAIN_REPORT] w]
set members_file ""
if { [info exists ::env(CHAIN_MEMBERS)] && $::env(CHAIN_MEMBERS) != "" } {
  set members_file [open $::env(CHAIN_MEMBERS) w]
}

# Spare flops for metal-only changes have their scan pins tied off, so they
# belong to no chain and are counted apart from the flops of the logic.
set spare_prefix spare_
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match "${spare_prefix}*" [$inst getName]] } {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

# trace from each scan input
set chain 0
set on_chains 0
set spares_on_chains 0
set visited [dict create]
while { [set bterm [$block findBTerm "scan_in\[$chain\]"]] != "NULL" } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    broken $chain "scan_in\[$chain\] is not connected"
  }
  set length 0
  set inverted 0
  set via {}
  while { 1 } {
    set loads [scan_loads $net $inverted]
    if { [llength $loads] != 1 } {
      broken $chain "[$net getName] reaches [llength $loads] scan inputs or outputs after $length flops"
    }
    lassign [lindex $loads 0] kind object index inverted
    if { $kind == "port" } {
      if { $index != $chain } {
        broken $chain "ends on scan_out\[$index\]"
      }
      break
    }
    if { $kind == "block" } {
      set master [[$object getMaster] getName]
      if { ![dict exists $block_chains $master $index] } {
        broken $chain "enters [$object getName] at scan_in\[$index\], a chain of $master with no length"
      }
      lassign [dict get $block_chains $master $index] inner inner_inverted
      incr length $inner
      set inverted [expr { $inverted ^ $inner_inverted }]
      lappend via "[$object getName]/$index"
      if { $members_file != "" } {
        puts $members_file "$chain [$object getName]/scan_in\[$index\]"
      }
      set net [output_net $object "scan_out\[$index\]"]
    } else {
      if { [dict exists $visited $object] } {
        broken $chain "[$object getName] is reached a second time"
      }
      dict set visited $object $chain
      incr length
      if { [string match "${spare_prefix}*" [$object getName]] } {
        incr spares_on_chains
      } else {
        incr on_chains
      }
      if { $members_file != "" } {
        puts $members_file "$chain [$object getName]"
      }
      set net [output_net $object Q]
    }
    if { $net == "NULL" } {
      broken $chain "stops after $length flops at an unconnected output"
    }
  }
  puts $report "$chain $length $inverted"
  puts [format "chain %2d  %4d flops%s%s" $chain $length \
    [expr { $inverted ? ", inverted" : "" }] [expr { [llength $via] ? ", through $via" : "" }]]
  incr chain
}
close $report
if { $members_file != "" } {
  close $members_file
}

if { $chain == 0 } {
  puts "FAIL scan chains: [$block getName] has no scan_in ports"
  exit 1
}
puts "scan chains: $chain chains of [$block getName], $on_chains of its $scan_flops scan flops on them"
puts "scan chains: $spare_flops spare flops ($spare_prefix*) counted apart, $spares_on_chains of them on a chain"
if { $on_chains != $scan_flops } {
  set missing {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![dict exists $visited $inst]
         && ![string match "${spare_prefix}*" [$inst getName]] } {
      lappend missing [$inst getName]
    }
  }
  puts "FAIL scan chains: [expr { $scan_flops - $on_chains }] scan flops are on no chain: [join [lrange $missing 0 9] " "]"
  exit 1
}
puts "PASS scan chains traced"
