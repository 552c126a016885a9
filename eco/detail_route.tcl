source [file join [file dirname [info script]] l2_nets.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The router starts only when the judged global route left no overflow, or no more than a layout's settings allow where its cause is known.
set allowed 0
if {[info exists ::env(ECO_OVERFLOW_EDGES)] && $::env(ECO_OVERFLOW_EDGES) ne ""} {
    set allowed $::env(ECO_OVERFLOW_EDGES)
}
if {[file exists $::env(CONGESTION)]} {
    set report [open $::env(CONGESTION)]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
    if {$overflow > $allowed} {
        error "the global route left overflow on $overflow gcell edges, more than $allowed, reported in $::env(CONGESTION)"
    }
    puts "global route overflow on $overflow gcell edges, $allowed allowed"
}

# Wires of the unchanged nets are kept, and the router wires the L2 connections around them.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(VIOLATIONS) -verbose 1
set_thread_count $::env(THREADS)

# The kit has no antenna rules, so this stays a check.
check_antennas -verbose

write_db $::env(OUT)

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
puts "routed and extracted"
report_corners
report_ports $::env(PATHS)
report_checks -path_delay max -digits 1 -scenes slow
report_checks -path_delay min -digits 1 -scenes fast
