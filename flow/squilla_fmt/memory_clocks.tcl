# Vector memories' clock pins, built ahead of the tree's registers
#
# The read of each vector memory into its capture register is the top's
# thinnest path at 125 MHz: the memory's access time takes 6.78 ns of the
# 8.000 ns period at the slow corner, and the path holds one buffer, so no
# logic can come out of it. In trial G1 the tree reached the memories'
# clock pins 0.26 ns after the capture registers, which stand behind the
# contexts' clock gates, and that lateness came off the read path. The
# memories' clock pins are therefore built 0.2 ns ahead of the tree's
# registers. The paths into the memories (address, data and enables), with
# 1.377 ns in G1, give up the same time, and hold into the memories gains it.
# The pins count in the skew of core_clk, whose limit is 0.6 ns.
set memory_clock_lead 0.2
set memory_count [expr { [info exists ::env(VECTOR_MEMORIES)] ? $::env(VECTOR_MEMORIES) : 4 }]
set memory_cells [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set memory_clock_pins [get_pins -of_objects $memory_cells -filter "lib_pin_name == A_CLK"]
if { [llength $memory_clock_pins] != $memory_count } {
  utl::error FLW 940 "expected the clock pins of $memory_count vector memories, found [llength $memory_clock_pins]"
}
set_clock_latency -[expr { $memory_clock_lead }] $memory_clock_pins
utl::info FLW 941 "clock pins of [llength $memory_clock_pins] vector memories built $memory_clock_lead ns ahead of the tree"
