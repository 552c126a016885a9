create_clock -name clk -period 1000 [get_ports clk]
set_max_transition 55 -clock_path [all_clocks]
