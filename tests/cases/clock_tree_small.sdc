create_clock -name clk_mesh -period 1000 [get_ports clk_mesh]
create_clock -name clk_fabric -period 4000 [get_ports clk_fabric]
