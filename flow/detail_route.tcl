source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(VIOLATIONS) -verbose 1
set_thread_count $::env(THREADS)

# Hold at the ports' first registers came out short of its margin once extracted, so the routed layout is repaired again on its own parasitics.
repair_routed $::env(SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $platform/rcx_patterns.rules

# The kit has no antenna rules, so this stays a check.
check_antennas -verbose

write_db $::env(OUT)
