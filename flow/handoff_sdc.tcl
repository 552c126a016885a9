source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_spef $::env(SPEF)

# constraints as they stand on the final layout, port budgets against its clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)

if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
