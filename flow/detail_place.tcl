source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_constraints
set_dont_use $dont_use_cells

detailed_placement

# setup repair ahead of the clock tree, keeping logic and pins as synthesis left them
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(OUT)
write_def $::env(DEF)
