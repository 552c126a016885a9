# The floorplan revision's procs give the routing layers and congestion markers.
source [file join [file dirname [info script]] .. l2_nets.tcl]

set step_start [clock milliseconds]

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Names in a change list are as the DEF writes them. The database may hold them with or without the escapes.
proc find_named {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name] [regsub -all {([][])} [string map {\\ {}} $name] {\\\1}]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# every cell, fill included, with master, place, orientation and status
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# Any cell added, removed, resized, moved, turned or given another status fails the step.
proc require_same_cells {before label} {
    set after [cell_snapshot]
    set differences {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend differences "removed $name ($cell)"
        } elseif {[dict get $after $name] ne $cell} {
            lappend differences "changed $name from ($cell) to ([dict get $after $name])"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend differences "added $name ($cell)"
        }
    }
    if {[llength $differences]} {
        foreach line [lrange $differences 0 19] {
            puts "FAIL: $line"
        }
        error "$label: [llength $differences] cells differ from the start"
    }
    puts "$label: [dict size $after] cells, none added, removed, resized or moved"
}

# drivers and loads of a net, ports included
proc net_pins {net} {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend drivers $name
        } elseif {[$iterm isInputSignal]} {
            lappend loads $name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [$bterm getName]
        } else {
            lappend drivers [$bterm getName]
        }
    }
    list $drivers $loads
}

proc pin_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

proc read_touched {path} {
    set nets {}
    set file [open $path]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [find_named Net $name]
        if {$net eq "NULL"} {
            close $file
            error "touched net $name is not in the database"
        }
        lappend nets $net
    }
    close $file
    if {![llength $nets]} {
        error "no touched net in $path"
    }
    return $nets
}

# wire length in microns and shape count of every routed net
proc wire_signatures {} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set wires [$net getName] [list [expr {[$wire getLength] / double($unit)}] [$wire count]]
        }
    }
    return $wires
}

proc step_time {summary label} {
    set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
    puts $summary [format "time: %s %.1f s" $label $seconds]
    puts [format "time: %s %.1f s" $label $seconds]
}
