# 1066.7 MHz, the speed grade of the DDR5-6400 bin, held to the specification's limit of 0.9375 ns
set mesh_period 937.5
set fabric_period 4000.0

# clocks
create_clock -name clk_mesh -period $mesh_period [get_ports clk_mesh]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

# functional capture
# scan_en is low, so every scan flop and clock gate takes its functional input. The layout flow sets scan_en_free to leave it unheld, so that scan paths get hold repair and scan_en gets its buffer tree.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets as shares of the period outside the block
# The floorplan revision gives the mesh stop 55% of the period on both snoop channels. The other shares are those of the frozen floorplan.
set snoop_share 0.55
set core_share 0.40
set l2_share 0.45
set ahb_share 0.50
set other_share 0.50

source [file join [file dirname [info script]] cdu_block.sdc]
