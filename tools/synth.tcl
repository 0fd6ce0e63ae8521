set_thread_count $::env(SYNTH_THREADS)

# libraries
# the SRAM views come last, because the first library sets the units
set platform $::env(PLATFORM_DIR)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef $platform/lef/sg13g2_tech.lef
flow_source $platform/setRC.tcl
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# register rules
# registers keep their names and polarity and are not merged, even where they
# are constant or equal from reset on, so that sign-off can pair the netlist
# with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set top $::env(SYNTH_TOP)
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
# the configuration's defines, such as the derivative's depth
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$boxes {*}$defines {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the root gates and FIFO entry gates of the RTL serve idle power and stay as
# written, and no other gate is inferred
set gates [get_cells -hierarchical *.u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}
set_clock_gating -off

set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
report_results
foreach clock [all_clocks] {
  report_checks -to $clock -path_count 1
}
report_cell_usage

write_netlist $out/synth.v

# cell counts
set all [get_cells *]
set buffers [get_cells -filter {is_buffer == true}]
set inverters [get_cells -filter {is_inverter == true}]
set ties [get_cells -filter {ref_name =~ sg13g2_tie*}]
set flops [get_cells -filter {is_macro == false} [all_registers -cells -edge_triggered]]
set latches [get_cells -filter {is_macro == false} [all_registers -cells -level_sensitive]]
set macros [get_cells -filter {is_macro == true}]
set gates [get_cells -filter {ref_name == sg13g2_slgcp_1}]
set logic [expr {[llength $all] - [llength $macros]}]
set counts [open $out/synth_cells.txt w]
puts $counts "cells [llength $all]"
puts $counts "logic_cells [expr {$logic - [llength $buffers] - [llength $ties]}]"
puts $counts "logic_cells_with_buffers $logic"
puts $counts "buffers [llength $buffers]"
puts $counts "inverters [llength $inverters]"
puts $counts "ties [llength $ties]"
puts $counts "flops [llength $flops]"
puts $counts "latches [llength $latches]"
puts $counts "clock_gates [llength $gates]"
puts $counts "macros [llength $macros]"
close $counts

# worst setup slack at the registers of each clock, ideal clocks and estimated wires
set figures [open $out/synth_slack.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  foreach pin [all_registers -clock $name -data_pins] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  if {$worst < 1e29} {
    puts $figures [format "%s %.3f" $name $worst]
  } else {
    puts $figures "$name none"
  }
}
close $figures
