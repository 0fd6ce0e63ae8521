# scan_in[31] enters chain 7 of u_port1, whose flops port_clk1 clocks. Timed
# against core_clk as well, as the constraints once were, its path crosses
# roots, so the flat chain check must fail.
set_input_delay 3.9 -clock core_clk -add_delay [get_ports {scan_in[31]}]
