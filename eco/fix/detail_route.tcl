source [file join [file dirname [info script]] cells.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {[file exists $::env(CONGESTION)]} {
    set report [open $::env(CONGESTION)]
    set overflow [regexp -all {violation type} [read $report]]
    close $report
    if {$overflow} {
        error "the global route left overflow on $overflow gcell edges, reported in $::env(CONGESTION)"
    }
}

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(VIOLATIONS) -verbose 1
set_thread_count $::env(THREADS)
check_antennas -verbose

write_db $::env(OUT)

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
puts "routed and extracted"
report_corners
report_fix_paths $::env(PATHS)
report_checks -path_delay max -digits 1 -scenes slow
report_checks -path_delay min -digits 1 -scenes fast
