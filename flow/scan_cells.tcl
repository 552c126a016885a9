# flops that become scan flops: every DFFHQN outside the synchronizers
set synchronizers {}
set list [open $::env(SYNCHRONIZERS)]
while {[gets $list line] >= 0} {
    if {[llength $line] == 2} {
        lappend synchronizers [lindex $line 1]
    }
}
close $list

proc scan_master {name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc in_synchronizer {name} {
    set name [string map {\\ {}} $name]
    foreach prefix $::synchronizers {
        if {[string first $prefix. $name] == 0} {
            return 1
        }
    }
    return 0
}

proc scan_candidates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[scan_master [[$inst getMaster] getName]] ne "" && ![in_synchronizer [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
