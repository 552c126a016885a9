source [file join [file dirname [info script]] l2_nets.tcl]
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

# repair of the L2 connections alone, or of every failing endpoint (ECO_REPAIR_SCOPE=failing)
# Cells may be sized up, swapped in Vt or buffered on these nets only. Pin swaps and cloning would change the netlist beyond buffers, sizing down would rewire nets that meet timing, and the last steps of setup repair may touch the clock tree, so they are left out.
set unrepaired [placements]
if {[info exists ::env(ECO_REPAIR_SCOPE)] && $::env(ECO_REPAIR_SCOPE) eq "failing"} {
    set held [hold_clock_network]
} else {
    set held [hold_all_but_changed]
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_size_down -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
release_held $held

# The overflow is judged on the global route of the previous stage, which starts from the base's wiring alone. This update reroutes only the repaired nets, against the loaded routes of all others, and its overflow is reported for the record.
legalize_changed $unrepaired
clear_congestion_markers
file delete $::env(CONGESTION)
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)
band_overflow

estimate_parasitics -global_routing
puts "after repair"
report_corners
report_ports $::env(PATHS)
report_checks -path_delay max -digits 1 -scenes slow
report_design_area

write_db $::env(OUT)
