set mesh_period 10000.0
set fabric_period 10000.0

# clocks
create_clock -name clk_mesh -period $mesh_period [get_ports clk_mesh]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

# scan shift
# scan_en is high, so every scan flop loads its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# port budgets as shares of the period outside the block
set snoop_share 0.50
set core_share 0.50
set l2_share 0.50
set ahb_share 0.50
set other_share 0.50

source [file join [file dirname [info script]] cdu_block.sdc]
