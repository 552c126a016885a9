source [file join [file dirname [info script]] l2_nets.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

route_layers

# The router writes no report when it leaves no overflow, so an old one is removed first.
clear_congestion_markers
file delete $::env(CONGESTION)

# Only the nets without wires are routed, in the tracks that the base's wiring leaves free.
global_route -start_incremental
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)

set overflow [band_overflow]

estimate_parasitics -global_routing
puts "global route of the revision"
report_corners

set l2_setup [report_ports $::env(PATHS)]

# trial criterion
# The base placement serves the revision when the south band has no overflow and every L2 path keeps 100 ps of setup slack at the slow corner.
set met [expr {[dict get $overflow south] == 0 && $l2_setup >= 100.0}]
puts [format "trial: south band overflow %d tracks, worst l2 setup slack %.1f ps, criterion %s" \
    [dict get $overflow south] $l2_setup [expr {$met ? "met" : "not met"}]]

write_def $::env(DEF)
write_db $::env(OUT)
