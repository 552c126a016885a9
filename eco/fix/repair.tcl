source [file join [file dirname [info script]] cells.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

route_layers

global_route -start_incremental
estimate_parasitics -global_routing
puts "before repair"
report_corners

# repair of the new cells' nets alone
# As in the floorplan revision, cells on these nets may be sized up, swapped in Vt or buffered, and everything else is held.
set unrepaired [placements]
set held [hold_all_but_changed]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_size_down -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
release_held $held

legalize_changed $unrepaired
clear_congestion_markers
file delete $::env(CONGESTION)
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)
band_overflow

estimate_parasitics -global_routing
puts "after repair"
report_corners
report_fix_paths $::env(PATHS)

write_db $::env(OUT)
