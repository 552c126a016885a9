source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)

# port budgets now follow the built tree
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_corners

# setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
# The delay cells, barred with the other weak cells, serve hold repair alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "after repair"
report_corners
report_checks -path_delay max -digits 1 -scenes slow
report_clock_skew -digits 1
report_design_area

write_db $::env(OUT)
