# a fifth serializer port, which the block does not have
set_output_delay -clock port_clk0 -max 3.5 [get_ports ser4_data*]
