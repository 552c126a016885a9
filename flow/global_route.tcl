source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Signals stay on M2 to M7 and M8 and M9 carry only the power mesh. The layers with cell and port pins lose part of their capacity to pin access. Above them nothing is held back, because over the macro rows M6 is the only horizontal layer left.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4 $::env(ROUTE_ADJUST_M4)
set_global_routing_layer_adjustment M5-M7 0

# The router ends its rounds early on a die it finds crowded, so it is given a fixed count in which to clear what is left.
global_route -congestion_report_file $::env(CONGESTION) -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion -verbose
estimate_parasitics -global_routing
puts "global route, before repair"
report_corners

# incremental repair on the routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
# The delay cells, barred with the other weak cells, serve hold repair alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(CONGESTION)

# The incremental update leaves its overflow near the repaired nets, so the final guides come from a full route.
global_route -congestion_report_file $::env(CONGESTION) -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion -verbose

estimate_parasitics -global_routing
puts "global route, after repair"
report_corners
report_checks -path_delay max -digits 1 -scenes slow
report_clock_skew -digits 1
report_design_area

write_db $::env(OUT)
