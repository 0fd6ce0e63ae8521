# a stage's database, with the constraints that the flow wrote for it unless
# CLASS_SDC names others, such as another grade's
set stage $::env(CLASS_STAGE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# the flow's extraction of a routed layout, else the placement estimate
proc read_parasitics { stage } {
  if { [file exists $::env(RESULTS_DIR)/${stage}_slow.spef] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

# The constraints' port delays and scan bounds take the tree's mean arrivals
# and the partition's setup at its pins, so the parasitics are read before
# them. A load that the constraints set is timed only once they are read
# again.
if { [info exists ::env(CLASS_SDC)] } {
  set ::clock_tree_built [expr { ![string match 3_* $stage] }]
  read_parasitics $stage
  foreach file $::env(CLASS_SDC) {
    read_sdc $file
  }
} else {
  read_sdc $::env(RESULTS_DIR)/$stage.sdc
}
if { ![string match 3_* $stage] } {
  set_propagated_clock [all_clocks]
}
read_parasitics $stage
set level $::env(DESIGN_NAME)

proc kit_flops { clock } {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    if { [string match sg13g2_* [get_property [get_lib_cells -of_objects $cell] name]] } {
      lappend flops $cell
    }
  }
  return $flops
}

# The registers of a clock less those of another: all_registers -clock
# core_clk also lists the registers of cfg_clk, which is divided from it.
proc kit_flops_only { clock other } {
  set others {}
  foreach cell [kit_flops $other] {
    dict set others [get_full_name $cell] 1
  }
  set flops {}
  foreach cell [kit_flops $clock] {
    if { ![dict exists $others [get_full_name $cell]] } {
      lappend flops $cell
    }
  }
  return $flops
}

proc data_pins { cells } {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
  }
  return $pins
}

proc macros { pattern } {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if { ![string match sg13g2_* [get_property [get_lib_cells -of_objects $cell] name]] } {
      lappend found $cell
    }
  }
  return $found
}

proc ports { pattern direction } {
  get_ports -quiet -filter "direction == $direction" $pattern
}

# worst path of a class at one corner, with its detail in the log
proc class { name delay corner args } {
  set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts [format "CLASS %-28s %-5s %-5s %9s  (no path)" $name $delay $corner -]
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "CLASS %-28s %-5s %-5s %9.3f  %s -> %s" $name $delay $corner [get_property $path slack] $start $end]
  report_checks {*}$args -path_delay $delay -corner $corner -group_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3
  # the same class's hold at the fast corner, without its detail
  if { $delay == "max" && $name != "worst_setup" } {
    set holds [find_timing_paths {*}$args -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
    if { [llength $holds] == 0 } {
      puts [format "CLASS %-28s %-5s %-5s %9s  (no path)" $name min fast -]
    } else {
      set hold [lindex $holds 0]
      puts [format "CLASS %-28s %-5s %-5s %9.3f  %s -> %s" $name min fast [get_property $hold slack] \
        [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
    }
  }
}

set recovery_checks {}
foreach cell [concat [all_registers -cells]] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if { [regexp {/(RESET_B|SET_B|RN|SN)$} [get_full_name $pin]] } {
      lappend recovery_checks $pin
    }
  }
}

if { $level == "fmt_port" } {
  class core_clk_band max slow -from [kit_flops core_clk] -to [data_pins [kit_flops core_clk]]
  class port_clk max slow -from [kit_flops port_clk] -to [data_pins [kit_flops port_clk]]
  class into_tables max slow -to [macros *]
  class out_of_tables max slow -from [macros *]
  class disparity_loop max slow -from [get_cells *u_encoder.disparity*] -to [get_cells *u_encoder.disparity*]
  class scrambler_loop max slow -from [get_cells *u_encoder.lfsr*] -to [get_cells *u_encoder.lfsr*]
  class link_inputs max slow -from [concat [ports link_* input] [ports cfg_* input]]
  class link_outputs max slow -to [concat [ports link_* output] [ports cfg_* output]]
  class serializer_outputs max slow -to [ports ser_* output]
  class core_to_port max slow -from [kit_flops core_clk] -to [data_pins [kit_flops port_clk]]
  class port_to_core max slow -from [kit_flops port_clk] -to [data_pins [kit_flops core_clk]]
} else {
  set core_flops [kit_flops_only core_clk cfg_clk]
  class core_clk_top max slow -from $core_flops -to [data_pins $core_flops]
  class cfg_clk max slow -from [kit_flops cfg_clk] -to [data_pins [kit_flops cfg_clk]]
  class cfg_to_core max slow -from [kit_flops cfg_clk] -to [data_pins $core_flops]
  class core_to_cfg max slow -from $core_flops -to [data_pins [kit_flops cfg_clk]]
  class memory_to_top max slow -from [macros *u_mem*] -to [data_pins $core_flops]

  # the derivative's read through the bank multiplexer, from either bank and
  # from the bank-select register
  if { $level == "squilla_fmt_1k" } {
    set bank_selects [get_cells -quiet *u_mem.g_upper.select*]
    if { [llength $bank_selects] != 4 } {
      error "[llength $bank_selects] bank-select registers, not 4"
    }
    set capture [data_pins [get_cells *u_context.capture_data*]]
    class bank_mux_read max slow -from [macros *u_mem*] -to $capture
    class bank_select max slow -from $bank_selects -to $capture
  }
  class into_memories max slow -to [macros *u_mem*]
  class top_to_partition max slow -from $core_flops -to [macros u_port*]
  class partition_to_top max slow -from [macros u_port*] -to [data_pins $core_flops]
  class axi_inputs max slow -from [ports s_axi_* input]
  class axi_outputs max slow -to [ports s_axi_* output]
  class vector_inputs max slow -from [ports vec_* input]
  class vector_outputs max slow -to [concat [ports vec_* output] [get_ports cfg_clk_phase]]
  class serializer_outputs max slow -to [ports ser* output]
}
class scan_inputs max slow -from [ports scan_in* input]
class scan_outputs max slow -to [ports scan_out* output]
if { [llength $recovery_checks] > 0 } {
  class recovery max slow -to $recovery_checks
  class removal min fast -to $recovery_checks
}
class worst_setup max slow
class worst_hold min fast

# utilization as the floorplan check counts it: every cell but fill and
# decap, over the core outside the partitions
set block [ord::get_db_block]
set core [$block getCoreArea]
set counted [expr { [$core dx] * [$core dy] / 1e6 }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master getName] == "fmt_port" } {
    set counted [expr { $counted - $area }]
  } elseif { ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]] } {
    set used [expr { $used + $area }]
  }
}
puts [format "CLASS %-28s %.0f of %.0f um2, %.2f%%" utilization $used $counted [expr { 100.0 * $used / $counted }]]
