# port_clk1 reaches the port_clk pin of u_port1 4 ns after the top's pin, as
# if its wire crossed the die, so that partition's sinks lie more than 5.1 ns
# behind the pin of squilla_fmt and the insertion check must fail.
foreach late_scene [get_scenes] {
  set_assigned_delay -scene [get_name $late_scene] -net -from [get_ports port_clk1] -to [get_pins u_port1/port_clk] 4.0
}
