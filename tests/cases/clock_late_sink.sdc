# One core_clk register gets 1 ns more on the wire into its clock pin, as if
# it stood far from its leaf buffer, so the partition's core_clk skew must fail.
set late_sink [lindex [lsort [lmap pin [all_registers -clock [get_clocks core_clk] -clock_pins] { get_full_name $pin }]] 0]
set late_driver [get_pins -of_objects [get_nets -of_objects [get_pins $late_sink]] -filter "direction == output"]
foreach late_scene [get_scenes] {
  set_assigned_delay -scene [get_name $late_scene] -net -from $late_driver -to [get_pins $late_sink] 1.0
}
