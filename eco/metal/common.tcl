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

# A net can be named by a port (port:NAME) or by a pin of a register (INSTANCE/PIN), whose names outlive a new
# synthesis, and a cell by the one that drives such a net (driver:REFERENCE). Each raises an error that names what
# did not resolve.
proc is_reference {name} {
    regexp {^port:|/} $name
}

proc reference_net {reference} {
    if {[regexp {^port:(.+)$} $reference -> port_name]} {
        set bterm [find_named BTerm $port_name]
        if {$bterm eq "NULL"} {
            error "no port $port_name"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "port $port_name has no net"
        }
        return $net
    }
    if {![regexp {^(.+)/([^/]+)$} $reference -> inst_name pin_name]} {
        error "'$reference' is neither port:NAME nor INSTANCE/PIN"
    }
    set inst [find_named Inst $inst_name]
    if {$inst eq "NULL"} {
        error "no register $inst_name"
    }
    if {![[$inst getMaster] isSequential]} {
        error "$inst_name is a [[$inst getMaster] getName], not a register"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "no signal pin $pin_name on register $inst_name ([[$inst getMaster] getName])"
    }
    if {[$iterm getNet] eq "NULL"} {
        error "register pin $reference has no net"
    }
    $iterm getNet
}

proc reference_driver {reference} {
    set net [reference_net $reference]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? [continue] : [$bterm getName]} }]
    if {[llength $drivers] != 1 || [llength $ports]} {
        error "[$net getName] on $reference is driven by [llength $drivers] cells and [llength $ports] ports,\
            not by one cell"
    }
    lindex $drivers 0
}

# registers and ports on a net itself
proc registers_and_ports {net} {
    set found [lmap bterm [$net getBTerms] { expr {"port:[$bterm getName]"} }]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc is_repeater {inst} {
    expr {![$inst isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]}
}

# A walk upstream (after) enters a cell by an output and leaves it by its inputs, downstream (before) the other way.
proc walk_sides {direction} {
    expr {$direction eq "after" ? {Output Input} : {Input Output}}
}

proc nets_beyond {inst side} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${side}Signal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Nets joined to a net by buffers and inverters, each with its inversion from the net (0 or 1). The layout adds and
# removes repeaters on every placement, so a guard looks through them.
proc repeater_tree {net direction} {
    lassign [walk_sides $direction] enter leave
    set found [dict create $net 0]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![is_repeater $inst] || ![$iterm is${enter}Signal]} continue
            set inversion [expr {[dict get $found $current] ^ [string match *INV* [[$inst getMaster] getName]]}]
            foreach next [nets_beyond $inst $leave] {
                if {![dict exists $found $next]} {
                    dict set found $next $inversion
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# A guard holds when the net is on the register pin or port, or is the output (after) or an input (before) of one
# logic cell that has the pin or port on its other side. On the net's side an odd number of inverters fails the
# guard, because an inverted copy of the net would otherwise pass for it.
proc guard_holds {net direction reference} {
    lassign [walk_sides $direction] enter leave
    set target [reference_net $reference]
    set near [repeater_tree $net $direction]
    if {[dict exists $near $target] && ![dict get $near $target]} {
        return 1
    }
    dict for {current inversion} $near {
        if {$inversion} continue
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[is_repeater $inst] || [[$inst getMaster] isSequential] || ![$iterm is${enter}Signal]} continue
            foreach next [nets_beyond $inst $leave] {
                if {[dict exists [repeater_tree $next $direction] $target]} {
                    return 1
                }
            }
        }
    }
    return 0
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
