source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)

# constraints as sign-off reads them, with scan_en held
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
