source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
set block [ord::get_db_block]

# Hold repair names its buffers hold<N>. A string of them is followed forward to the pins that it feeds and back to the pin or port that drives it.
proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc endpoints {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold_buffer $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[endpoints $next]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc source_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_hold_buffer $inst]} {
            return [source_of [input_net $inst]]
        }
        return cell
    }
    return none
}

proc endpoint_class {endpoint from} {
    if {[string match *dbBTerm* $endpoint]} {
        return "output port"
    }
    set inst [$endpoint getInst]
    set pin [[$endpoint getMTerm] getName]
    if {[$inst isBlock]} {
        return "macro input"
    }
    if {$pin eq "SI"} {
        return "scan input"
    }
    if {$from eq "port"} {
        return "register fed by a port"
    }
    return "other register or cell"
}

# each buffer is counted once, at the class of the first endpoint that its string feeds
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set net [output_net $inst]
    set class "unconnected"
    if {$net ne "NULL"} {
        set reached [endpoints $net]
        if {[llength $reached]} {
            set class [endpoint_class [lindex $reached 0] [source_of [input_net $inst]]]
        }
    }
    dict incr counts $class
}

puts "hold buffers: $total"
foreach class [lsort [dict keys $counts]] {
    puts [format "%-24s %6d  %5.1f%%" $class [dict get $counts $class] [expr {100.0 * [dict get $counts $class] / $total}]]
}
puts [format "cells: %d" [llength [$block getInsts]]]
