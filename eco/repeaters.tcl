source [file join [file dirname [info script]] l2_nets.tcl]
read_db $::env(IN)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set before [placements]

proc lib_cell_is {inst property} {
    get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] $property
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
            return $iterm
        }
    }
}

# buffers and inverter pairs of the base's pin wiring
# The base buffered each L2 connection for its old pin: hold strings beside the registers, port buffers, and repeaters and inverter pairs toward the pin. The new repeaters take over their work, so every buffer and inverter pair that the connection alone passes through is taken out, and hold is repaired again later on the new wiring.
proc removable {inst property} {
    expr {[lib_cell_is $inst $property] && ![$inst isDoNotTouch]}
}

proc strip_buffers {} {
    set block [ord::get_db_block]
    set found {}
    foreach name [l2_ports] {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            while {[llength [loads_of $net]] == 1} {
                set inst [[lindex [loads_of $net] 0] getInst]
                if {![removable $inst is_buffer]} break
                lappend found [$inst getName]
                set net [[pin_of $inst OUTPUT] getNet]
            }
        } else {
            while 1 {
                set inst [driver_of $net]
                if {$inst eq "" || ![removable $inst is_buffer]} break
                set input [[pin_of $inst INPUT] getNet]
                if {[llength [loads_of $input]] != 1 || [llength [$input getBTerms]]} break
                lappend found [$inst getName]
                set net $input
            }
        }
    }
    if {[llength $found]} {
        remove_buffers $found
    }
    llength $found
}

# The pins of the net on the far side of a pair move onto the port's net, which keeps its name.
proc strip_inverter_pairs {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [l2_ports] {
        set bterm [$block findBTerm $name]
        set port_net [$bterm getNet]
        if {$port_net eq "NULL" || ![llength [$port_net getITerms]]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        while 1 {
            if {$input} {
                if {[llength [loads_of $port_net]] != 1} break
                set near [[lindex [loads_of $port_net] 0] getInst]
                if {![removable $near is_inverter]} break
                set middle [[pin_of $near OUTPUT] getNet]
                if {[llength [loads_of $middle]] != 1 || [llength [$middle getBTerms]]} break
                set far [[lindex [loads_of $middle] 0] getInst]
                if {![removable $far is_inverter]} break
                set far_net [[pin_of $far OUTPUT] getNet]
                set keep [pin_of $far OUTPUT]
            } else {
                set near [driver_of $port_net]
                if {$near eq "" || ![removable $near is_inverter]} break
                set middle [[pin_of $near INPUT] getNet]
                if {[llength [loads_of $middle]] != 1 || [llength [$middle getBTerms]]} break
                set far [driver_of $middle]
                if {$far eq "" || ![removable $far is_inverter]} break
                set far_net [[pin_of $far INPUT] getNet]
                set keep [pin_of $far INPUT]
            }
            if {[llength [$far_net getBTerms]] || [$far_net getSigType] ne "SIGNAL"} break
            foreach iterm [$far_net getITerms] {
                if {$iterm ne $keep} {
                    $iterm disconnect
                    $iterm connect $port_net
                }
            }
            odb::dbInst_destroy $near
            odb::dbInst_destroy $far
            odb::dbNet_destroy $middle
            odb::dbNet_destroy $far_net
            incr count
        }
    }
    return $count
}

set buffers [strip_buffers]
set pairs [strip_inverter_pairs]
if {$pairs} {
    incr buffers [strip_buffers]
}
puts "$buffers buffers and $pairs inverter pairs removed from the L2 connections"

# inverters at the pin end
# An inverter that drives an output or is driven by an input may stand where the base put it for the old pin. It is moved beside the cell that drives it, or beside the cells that it drives, unless it is already within 5 um of that place, so that the repeaters alone cross to the new pin.
set moved 0
foreach name [l2_ports] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {$input} {
        set ends [lmap iterm [loads_of $net] { $iterm getInst }]
    } else {
        set ends [list [driver_of $net]]
    }
    foreach inst $ends {
        if {$inst eq "" || ![removable $inst is_inverter]} continue
        if {$input} {
            set other [[pin_of $inst OUTPUT] getNet]
            set cells [lmap iterm [loads_of $other] { $iterm getInst }]
        } else {
            set other [[pin_of $inst INPUT] getNet]
            set cells [list [driver_of $other]]
        }
        if {![llength $cells] || [lindex $cells 0] eq ""} continue
        set xs {}
        set ys {}
        foreach cell $cells {
            lassign [centre_of [$cell getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [centre_of [$inst getBBox]] inst_x inst_y
        if {abs($x - $inst_x) + abs($y - $inst_y) <= 5.0} continue
        $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
        if {[$other getWire] ne "NULL"} {
            odb::dbWire_destroy [$other getWire]
        }
        incr moved
    }
}
puts "$moved inverters moved beside their logic"

# ends of each L2 connection: the pin and the cells on its net
set connections {}
foreach name [l2_ports] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    lassign [centre_of [$bterm getBBox]] pin_x pin_y
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set cell_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cell_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {[$bterm getIoType] eq "INPUT"} {
        set ends [list $pin_x $pin_y $cell_x $cell_y]
    } else {
        set ends [list $cell_x $cell_y $pin_x $pin_y]
    }
    lappend connections [list $pin_x $name $ends]
}
set connections [lsort -real -index 0 $connections]

# lanes
# Under the macro rows the connections share the south band. Between the rows, where the snoop and MSHR wiring leaves the south band too few tracks for the bus, a connection's repeaters take a lane over the core's whole height. In both, the westmost pin has the lowest lane, so that the turns down to the pins cross no other lane.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_bottom [$core yMax]
set macro_spans {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
        lappend macro_spans [list [expr {([$box xMin] - 5 * $unit) / double($unit)}] [expr {([$box xMax] + 5 * $unit) / double($unit)}]]
    }
}
set south_rows [expr {int(($macro_bottom - [$core yMin]) / $row_height) - 1}]
set core_rows [expr {int([$core dy] / $row_height) - 1}]
puts [format "lanes: %d rows of the south band under the macro rows, %d rows between them, for %d connections" \
    $south_rows $core_rows [llength $connections]]

proc lane_y {x index} {
    set rows $::core_rows
    foreach span $::macro_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set rows $::south_rows
        }
    }
    set row [expr {int(($index + 0.5) * $rows / [llength $::connections])}]
    expr {([$::core yMin] + $row * $::row_height) / double($::unit)}
}

# repeaters
# The first repeater stands beside the weak end, the pin of an input or the driving cell of an output, and the others split the rest of the wire evenly. They are put in from the far end back, each one driving the last, so that an output's chain drives the pin alone and the cells that also read the output keep their short wire to its driver.
set spacing $::env(REPEATER_SPACING)
set added 0
set lengths {}
set index 0
foreach connection $connections {
    lassign $connection -> name ends
    lassign $ends from_x from_y to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    lappend lengths $length
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set input [expr {[[$block findBTerm $name] getIoType] eq "INPUT"}]
    set places {}
    for {set step 0} {$step < $count} {incr step} {
        if {$step == 0} {
            set x [expr {$from_x + ($to_x > $from_x ? 1.0 : -1.0)}]
            set y [expr {$input ? [lane_y $x $index] : $from_y}]
        } else {
            set x [expr {$from_x + ($to_x - $from_x) * $step / double($count)}]
            set y [lane_y $x $index]
        }
        lappend places [list $x $y]
    }
    if {$input} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"]
    } else {
        set loads [get_ports $name]
    }
    foreach place [lreverse $places] {
        set repeater [insert_buffer -buffer_cell $::env(REPEATER_CELL) -load_pins $loads -location $place \
            -buffer_name $repeater_prefix -net_name l2_wire]
        set loads [get_pins -of_objects [get_cells [$repeater getName]] -filter "direction == input"]
        incr added
    }
    incr index
}
set lengths [lsort -real $lengths]
puts [format "%d connections from %.1f to %.1f um long (median %.1f), %d repeaters of %s at up to %s um" \
    [llength $lengths] [lindex $lengths 0] [lindex $lengths end] [lindex $lengths [expr {[llength $lengths] / 2}]] \
    $added $::env(REPEATER_CELL) $spacing]

# old wiring of the changed nets
foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

legalize_changed $before
check_placement -verbose

write_db $::env(OUT)
