source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORT)
set out [open $report w]
puts $out "design [[ord::get_db_block] getName], revision $::env(REVISION), corner $::env(CORNERS)"
puts $out "layout $::env(IN)"
puts $out "parasitics $::env(SPEF)"
puts $out "constraints $::env(SDC)\n"
close $out

# summary
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# worst endpoints of each group
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report

# worst path of each group
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
