source [file join [file dirname [info script]] l2_nets.tcl]
read_db $::env(IN)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# base pins, west to east
set pins {}
foreach name [l2_ports] {
    set bterm [$block findBTerm $name]
    set boxes [lmap bpin [$bterm getBPins] { $bpin getBoxes }]
    if {[llength [join $boxes]] != 1} {
        error "port $name has [llength [join $boxes]] pin shapes, expected one"
    }
    set box [lindex [join $boxes] 0]
    if {[$box yMin] != [$die yMin]} {
        error "port $name is not on the south edge"
    }
    lappend pins [list [$box xMin] $name $box]
}
set pins [lsort -integer -index 0 $pins]

# layer, shape and pitch as the base has them
set first [lindex $pins 0 2]
set layer [$first getTechLayer]
set width [$first getDX]
set height [$first getDY]
set pitch {}
foreach west [lrange $pins 0 end-1] east [lrange $pins 1 end] {
    set step [expr {[lindex $east 0] - [lindex $west 0]}]
    if {$pitch eq "" || $step < $pitch} {
        set pitch $step
    }
}
foreach pin $pins {
    set box [lindex $pin 2]
    if {[$box getTechLayer] ne $layer || [$box getDX] != $width || [$box getDY] != $height} {
        error "port [lindex $pin 1] differs from [lindex $pins 0 1] in layer or shape"
    }
}
puts [format "base: %d pins on %s, %.3f um pitch, from %s at x %.3f to %s at x %.3f um" [llength $pins] [$layer getName] \
    [expr {$pitch / double($unit)}] [lindex $pins 0 1] [expr {[lindex $pins 0 0] / double($unit)}] \
    [lindex $pins end 1] [expr {[lindex $pins end 0] / double($unit)}]]

# eastern quarter
# The row of pins starts half a pitch inside the quarter, on the layer's first track there, as the base's row ends half a pitch inside the western quarter.
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count track
set quarter [expr {[$die xMin] + 3 * [$die dx] / 4.0}]
set centre [expr {$origin + $track * int(ceil(($quarter + $pitch / 2.0 - $origin) / double($track)))}]
set last_centre [expr {$centre + ([llength $pins] - 1) * $pitch}]
if {$last_centre + $width / 2.0 > [$die xMax] - 2 * $unit} {
    error "the pins reach past the eastern quarter's corner keep-out"
}

# A revision of another layout's outline takes its pins from that layout's revision (L2_PINS_FROM, its DEF), so that
# the top level's L2 slice meets the same pins.
set given {}
if {[info exists ::env(L2_PINS_FROM)] && $::env(L2_PINS_FROM) ne ""} {
    set file [open $::env(L2_PINS_FROM)]
    set section 0
    while {[gets $file line] >= 0} {
        if {[regexp {^PINS } $line]} {
            set section 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$section && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        } elseif {$section && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> given_layer x1 y1 x2 y2]} {
        } elseif {$section && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y] && [string match l2_* $name]} {
            if {$given_layer ne [$layer getName] || $x2 - $x1 != $width || $y2 - $y1 != $height || $y + $y1 != [$die yMin]} {
                error "port $name of $::env(L2_PINS_FROM) differs from the base in layer or shape, or is off the south edge"
            }
            dict set given $name [expr {$x + ($x1 + $x2) / 2}]
        }
    }
    close $file
    if {[dict size $given] != [llength $pins]} {
        error "$::env(L2_PINS_FROM) has [dict size $given] l2 pins, the base [llength $pins]"
    }
    puts "revision: pins taken from $::env(L2_PINS_FROM)"
}

foreach pin $pins {
    set name [lindex $pin 1]
    if {[dict size $given]} {
        set centre [dict get $given $name]
    }
    place_pin -pin_name $name -layer [$layer getName] -placed_status \
        -location [list [expr {$centre / double($unit)}] [expr {([$die yMin] + $height / 2.0) / $unit}]] \
        -pin_size [list [expr {$width / double($unit)}] [expr {$height / double($unit)}]]
    set centre [expr {$centre + $pitch}]
}

# order and places read back
set names [lmap pin $pins { lindex $pin 1 }]
set placed {}
foreach name $names {
    set box [[$block findBTerm $name] getBBox]
    lappend placed [list [$box xMin] $name [$box yMin] [$box dx] [$box dy]]
}
set placed [lsort -integer -index 0 $placed]
if {[lmap entry $placed { lindex $entry 1 }] ne $names} {
    error "the pins came out of the base's order"
}
foreach entry $placed {
    lassign $entry x name y dx dy
    if {$y != [$die yMin] || $dx != $width || $dy != $height || $x < $quarter} {
        error "port $name is at [expr {$x / double($unit)}] [expr {$y / double($unit)}], off the eastern quarter of the south edge"
    }
}
set west [lindex $placed 0 0]
set east [expr {[lindex $placed end 0] + $width}]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $names} continue
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin] && [$box xMax] > $west && [$box xMin] < $east} {
        error "port [$bterm getName] lies among the moved pins"
    }
}
puts [format "revision: %s at x %.3f to %s at x %.3f um, the eastern quarter starting at %.3f um" \
    [lindex $names 0] [expr {$west / double($unit)}] [lindex $names end] [expr {[lindex $placed end 0] / double($unit)}] \
    [expr {$quarter / $unit}]]

write_db $::env(OUT)
