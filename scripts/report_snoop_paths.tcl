source [file join [file dirname [info script]] .. eco l2_nets.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# parasitics of the stage that wrote the database
switch $::env(PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    default {
        error "PARASITICS is placement or global_route, not $::env(PARASITICS)"
    }
}

close [open $::env(PATHS) w]
set snoop [ports_matching {snp0_* snp1_*}]
report_port_paths "snoop ports" $snoop max slow $::env(PATHS)
report_port_paths "snoop ports" $snoop min fast $::env(PATHS)
puts passed
