source [file join [file dirname [info script]] cells.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

route_layers

# The router writes no report when it leaves no overflow, so an old one is removed first.
clear_congestion_markers
file delete $::env(CONGESTION)

global_route -start_incremental
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)

set overflow [band_overflow]
estimate_parasitics -global_routing
puts "global route of the fix"
report_corners
lassign [report_fix_paths $::env(PATHS)] setup hold

# The fix goes on to repair and detailed routing when it leaves no overflow and no path through the changed nets below the floor.
set total [tcl::mathop::+ {*}[dict values $overflow]]
set met [expr {$total == 0 && $setup >= $::env(SETUP_FLOOR)}]
puts [format "judged: overflow %d tracks, worst setup slack through the changed nets %.1f ps (floor %s ps), hold %.1f ps, %s" \
    $total $setup $::env(SETUP_FLOOR) $hold [expr {$met ? "met" : "not met"}]]

write_db $::env(OUT)
