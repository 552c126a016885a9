# clocks alone, so every port is unconstrained, and a port that the block does not have
create_clock -name clk_mesh -period 937.5 [get_ports clk_mesh]
create_clock -name clk_fabric -period 4000 [get_ports clk_fabric]
set_input_delay 100 -clock clk_mesh [get_ports core_no_such_port]
