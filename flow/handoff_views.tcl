source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)

# parasitics of this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# The timing model comes from a copy of the constraints without driving cells, which would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(TOP) $::env(LIBERTY)
