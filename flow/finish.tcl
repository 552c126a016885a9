source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)

# every row filled, taps kept
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# database and DEF for sign-off, written before any extraction
write_db $::env(OUT)
write_def $::env(DEF)
write_verilog $::env(NETLIST)

# extracted timing for the record
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
puts "routed and extracted"
report_corners
report_checks -path_delay max -digits 1 -scenes slow
report_checks -path_delay min -digits 1 -scenes fast
report_clock_skew -digits 1
report_design_area
