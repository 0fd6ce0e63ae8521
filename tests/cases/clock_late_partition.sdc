# core_clk reaches the core_clk pin of u_port0 1 ns later, so that partition's
# sinks trail the top's and the skew across the levels must fail.
set late_pin [get_pins u_port0/core_clk]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
foreach late_scene [get_scenes] {
  set_assigned_delay -scene [get_name $late_scene] -net -from $late_driver -to $late_pin 1.0
}
