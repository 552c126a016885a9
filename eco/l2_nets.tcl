source [file join [file dirname [info script]] .. flow setup.tcl]

set l2_patterns {l2_req_* l2_fill_*}
set repeater_prefix l2_repeater

proc l2_ports {} {
    ports_matching $::l2_patterns
}

proc centre_of {box} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# the nets of the L2 ports and of the repeaters between them and their cells
proc changed_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [l2_ports] {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    foreach inst [$block getInsts] {
        if {![string match $::repeater_prefix* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict values $nets
}

proc changed_insts {} {
    set insts {}
    foreach net [changed_nets] {
        foreach iterm [$net getITerms] {
            dict set insts [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    dict values $insts
}

# layers and adjustments of the base's global route
proc route_layers {} {
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
    set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
    set_global_routing_layer_adjustment M4 $::env(ROUTE_ADJUST_M4)
    set_global_routing_layer_adjustment M5-M7 0
}

# cells that drive the clock network's nets, gates and buffers alike
proc clock_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    dict values $cells
}

# cells that repair and the legalizer may change: those on the L2 connections, bar registers and the clock network
proc free_cells {} {
    set free {}
    foreach inst [changed_insts] {
        if {![[$inst getMaster] isSequential]} {
            dict set free [$inst getName] $inst
        }
    }
    foreach inst [clock_cells] {
        dict unset free [$inst getName]
    }
    return $free
}

# Every other cell and net is held, so that repair can size and buffer only the L2 connections. Cells and nets that the base already holds, such as the clock tree, are left out of the list that release_held clears again.
proc hold_all_but_changed {} {
    set free [free_cells]
    set changed {}
    foreach net [changed_nets] {
        dict set changed [$net getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "[dict size $free] cells on [dict size $changed] nets free for repair, [llength $held] cells and nets held"
    return $held
}

# For a repair of every failing endpoint, only registers, macros and the clock network are held.
proc hold_clock_network {} {
    set held {}
    foreach inst [clock_cells] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {([[$inst getMaster] isSequential] || [$inst isBlock]) && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "[llength $held] registers, macros, clock cells and clock nets held"
    return $held
}

proc release_held {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

proc placements {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $found
}

# Cells that are new, sized or moved since the snapshot of placements was taken are legalized, with all others locked and set back to PLACED after it.
proc legalize_changed {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot $name]
                && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "legalized with [llength $locked] cells locked"
}

# The database keeps the last global route's congestion markers, which would stand in the next route's report, so they are removed before it.
proc clear_congestion_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# overflow tracks of the last global route in the south band, the band of the macro row and the north band
proc band_overflow {} {
    set block [ord::get_db_block]
    set bottom [[$block getCoreArea] yMax]
    set top [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
            set top [expr {max($top, [[$inst getBBox] yMax])}]
        }
    }
    set overflow {south 0 centre 0 north 0}
    set edges {south 0 centre 0 north 0}
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        foreach marker [$category getAllMarkers] {
            set box [$marker getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set band [expr {$y < $bottom ? "south" : ($y > $top ? "north" : "centre")}]
            set tracks 1
            regexp {congestion:([0-9]+)} [$marker getComment] -> tracks
            dict incr overflow $band $tracks
            dict incr edges $band
        }
    }
    foreach band {south centre north} {
        puts [format "%s band overflow: %d tracks on %d gcell edges" $band [dict get $overflow $band] [dict get $edges $band]]
    }
    return $overflow
}

# worst path of each port, with the register at its other end
proc port_paths {names delay corner} {
    set rows {}
    foreach name $names {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -scenes $corner -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -scenes $corner -group_path_count 1]
        }
        if {![llength $paths]} {
            lappend rows [list $name [get_property $port direction] "" "" ""]
            continue
        }
        set path [lindex $paths 0]
        if {[get_property $port direction] eq "input"} {
            set pin [get_property $path endpoint]
        } else {
            set pin [get_property $path startpoint]
        }
        set register [get_full_name [get_cells -of_objects $pin]]
        set inst [[ord::get_db_block] findInst $register]
        set x [expr {$inst eq "NULL" ? "" : [lindex [centre_of [$inst getBBox]] 0]}]
        lappend rows [list $name [get_property $port direction] [get_property $path slack] $register $x]
    }
    return $rows
}

# A port with loads but no timed path is an error, because its budget would go unchecked.
proc report_port_paths {title names delay corner file} {
    set rows [port_paths $names $delay $corner]
    set out [open $file a]
    puts $out "$title, $delay at the $corner corner"
    puts $out [format "%-22s %-6s %9s %8s  %s" port dir "slack ps" "reg x um" register]
    set slacks {}
    set xs {}
    set untimed {}
    foreach row $rows {
        lassign $row name direction slack register x
        if {$slack eq ""} {
            set net [[[ord::get_db_block] findBTerm $name] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]]} {
                lappend untimed $name
            }
            continue
        }
        puts $out [format "%-22s %-6s %9.1f %8.1f  %s" $name $direction $slack $x $register]
        lappend slacks $slack
        lappend xs $x
    }
    if {![llength $slacks]} {
        close $out
        error "$title: no timed path"
    }
    set summary [format "%s: %d ports timed, worst %s slack %.1f ps, registers at x %.1f to %.1f um" $title [llength $slacks] \
        [dict get {max setup min hold} $delay] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    puts $out "$summary\n"
    close $out
    puts $summary
    if {[llength $untimed]} {
        error "$title: ports with loads but no timed path: $untimed"
    }
    tcl::mathfunc::min {*}$slacks
}

# L2 and snoop ports into one file, returning the worst L2 setup slack
proc report_ports {file} {
    close [open $file w]
    set l2 [l2_ports]
    set snoop [ports_matching {snp0_* snp1_*}]
    set worst [report_port_paths "l2 ports" $l2 max slow $file]
    report_port_paths "l2 ports" $l2 min fast $file
    report_port_paths "snoop ports" $snoop max slow $file
    report_port_paths "snoop ports" $snoop min fast $file
    return $worst
}
