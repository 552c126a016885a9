source [file join [file dirname [info script]] eco_common.tcl]

foreach name {BASE_DEF ECO_DEF} {
    require_env $name
}

read_kit_lefs

# moved ports from west to east: centre x, name, edge and share of the edge's length
proc moved_pins {block} {
    set die [$block getDieArea]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [plain_name [$bterm getName]]
        set moved 0
        foreach pattern $::target(moved_pins) {
            set moved [expr {$moved || [string match $pattern $name]}]
        }
        if {!$moved} continue
        if {![llength [$bterm getBPins]]} {
            fail "port %s has no pin shape" $name
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } else {
            set edge inside
        }
        if {$edge in {west east}} {
            set share [expr {($y - [$die yMin]) / double([$die dy])}]
        } else {
            set share [expr {($x - [$die xMin]) / double([$die dx])}]
        }
        lappend found [list $x $name $edge $share]
    }
    set found [lsort -real -index 0 $found]
    foreach west [lrange $found 0 end-1] east [lrange $found 1 end] {
        if {[lindex $west 0] == [lindex $east 0]} {
            fail "ports %s and %s share their centre x, so their order is not defined" [lindex $west 1] [lindex $east 1]
        }
    }
    return $found
}

set base [moved_pins [read_layout $::env(BASE_DEF)]]
if {![llength $base]} {
    fail "no port matches %s in %s" $target(moved_pins) $::env(BASE_DEF)
    finish
}
set revision [moved_pins [read_layout $::env(ECO_DEF)]]
if {![llength $revision]} {
    fail "no port matches %s in %s" $target(moved_pins) $::env(ECO_DEF)
    finish
}
set base_order [lmap entry $base { lindex $entry 1 }]
set revision_order [lmap entry $revision { lindex $entry 1 }]

# the same ports on both sides
set missing [lmap name $base_order { expr {$name in $revision_order ? [continue] : $name} }]
set extra [lmap name $revision_order { expr {$name in $base_order ? [continue] : $name} }]
foreach name [lrange $missing 0 19] {
    fail "port %s is missing from the revision" $name
}
foreach name [lrange $extra 0 19] {
    fail "port %s is not in the base" $name
}

# planned edge and span
lassign [dict get $target(pins) $target(moved_pins)] planned_edge from to
set misplaced 0
foreach entry $revision {
    lassign $entry x name edge share
    if {$edge ne $planned_edge || $share < $from || $share > $to} {
        incr misplaced
        if {$misplaced <= 20} {
            fail "port %s is on the %s edge at %.3f, planned %s %.2f to %.2f" $name $edge $share $planned_edge $from $to
        }
    }
}
if {$misplaced > 20} {
    fail "%d ports matching %s are off the planned span in all" $misplaced $target(moved_pins)
}

# west-to-east order of the base
if {![llength $missing] && ![llength $extra]} {
    set swapped 0
    set position 0
    foreach was $base_order now $revision_order {
        incr position
        if {$was ne $now} {
            incr swapped
            if {$swapped <= 10} {
                fail "port %d from the west is %s, and %s in the base" $position $now $was
            }
        }
    }
    if {$swapped} {
        fail "%d of %d ports matching %s are out of the base's order" $swapped [llength $base_order] $target(moved_pins)
    }
}
lassign [lindex $revision 0] -> first first_edge first_share
lassign [lindex $revision end] -> last last_edge last_share
report "%d ports matching %s, from %s at %.3f of the %s edge to %s at %.3f" \
    [llength $revision] $target(moved_pins) $first $first_share $first_edge $last $last_share

finish
