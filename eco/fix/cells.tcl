# The floorplan revision's procs serve the fix, with the new cells' nets as the changed ones.
source [file join [file dirname [info script]] .. l2_nets.tcl]

set fix_prefix backoff_fix

proc fix_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::fix_prefix* [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "no cell named $::fix_prefix*"
    }
    return $cells
}

proc changed_nets {} {
    set nets {}
    foreach inst [fix_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict values $nets
}

# setup at the slow corner and hold at the fast one, through each changed net
proc report_fix_paths {file} {
    set out [open $file w]
    set worst {max {} min {}}
    foreach net [changed_nets] {
        foreach {delay corner} {max slow min fast} {
            set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay -scenes $corner]
            if {![llength $paths]} {
                close $out
                error "no timed path through [$net getName]"
            }
            set path [lindex $paths 0]
            dict lappend worst $delay [get_property $path slack]
            puts $out [format "%-24s %-5s %-5s %8.1f ps  %s to %s" [$net getName] $delay $corner [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $out
    set setup [tcl::mathfunc::min {*}[dict get $worst max]]
    set hold [tcl::mathfunc::min {*}[dict get $worst min]]
    puts [format "paths through the changed nets: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
    list $setup $hold
}
