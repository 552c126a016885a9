source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN)
set touched [read_touched $::env(TOUCHED)]
set summary [open $::env(SUMMARY) w]

# database, DEF and netlist for sign-off, written before any extraction
# The base's fill stands as it is, because the change moves no cell.
write_db $::env(OUT)
write_def $::env(DEF)
write_verilog $::env(NETLIST)

# extracted timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
puts "routed and extracted"
report_corners

# setup and hold at each corner through every touched net
# Nets that carry a constant, such as the spares' ties, have no timed path and are listed as such.
set paths [open $::env(PATHS) w]
set worst {}
set untimed {}
foreach net $touched {
    set name [$net getName]
    set timing_net [get_nets $name]
    if {![llength $timing_net]} {
        close $paths
        error "touched net $name is not in the timing graph"
    }
    set timed 0
    foreach corner $corners {
        foreach {delay check} {max setup min hold} {
            set found [find_timing_paths -through $timing_net -path_delay $delay -scenes $corner]
            if {![llength $found]} continue
            set path [lindex $found 0]
            set slack [get_property $path slack]
            set timed 1
            dict lappend worst "$corner $check" $slack
            puts $paths [format "%-32s %-5s %-5s %8.1f ps  %s to %s" $name $check $corner $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {!$timed} {
        lappend untimed $name
    }
}
close $paths

if {![dict size $worst]} {
    close $summary
    error "no timed path through any touched net"
}
foreach corner $corners {
    foreach check {setup hold} {
        if {[dict exists $worst "$corner $check"]} {
            set slack [tcl::mathfunc::min {*}[dict get $worst "$corner $check"]]
            puts $summary [format "worst %s slack through the touched nets at the %s corner: %.1f ps" $check $corner $slack]
        }
    }
}
puts $summary "touched nets without a timed path: [llength $untimed]: [lsort -dictionary $untimed]"
puts $summary "paths through each touched net in $::env(PATHS)"

step_time $summary "final"
close $summary

report_checks -path_delay max -digits 1 -scenes slow
report_checks -path_delay min -digits 1 -scenes fast
