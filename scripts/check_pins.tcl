set failures 0

proc report {format args} {
    puts [format $format {*}$args]
}

proc fail {format args} {
    puts "FAIL: [format $format {*}$args]"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        exit 1
    }
    puts passed
    exit 0
}

foreach name {DEF REFERENCE_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "%s is not set" $name
        finish
    }
}

# pin shape about its placement point, as DEF orients it
proc oriented {box orient} {
    lassign $box x0 y0 x1 y1
    set xs {}
    set ys {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        switch $orient {
            N  { lassign [list $x $y] u v }
            S  { lassign [list [expr {-$x}] [expr {-$y}]] u v }
            W  { lassign [list [expr {-$y}] $x] u v }
            E  { lassign [list $y [expr {-$x}]] u v }
            FN { lassign [list [expr {-$x}] $y] u v }
            FS { lassign [list $x [expr {-$y}]] u v }
            FW { lassign [list $y $x] u v }
            FE { lassign [list [expr {-$y}] [expr {-$x}]] u v }
        }
        lappend xs $u
        lappend ys $v
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc integers {tokens} {
    foreach token $tokens {
        if {![string is integer -strict $token]} {
            return 0
        }
    }
    return 1
}

# one pin statement as a dict, or an error
proc parse_pin {tokens} {
    if {[lindex $tokens 0] ne "-" || [llength $tokens] < 3 || [lindex $tokens end] ne ";"} {
        error "not a pin statement"
    }
    set pin [dict create name [lindex $tokens 1] supply 0 ports {}]
    set ports {}
    set port {}
    set index 2
    set last [expr {[llength $tokens] - 1}]
    while {$index < $last} {
        if {[lindex $tokens $index] ne "+"} {
            error "unexpected '[lindex $tokens $index]'"
        }
        set keyword [lindex $tokens [incr index]]
        incr index
        switch -- $keyword {
            NET - DIRECTION {
                dict set pin [string tolower $keyword] [lindex $tokens $index]
                incr index
            }
            USE {
                if {[lindex $tokens $index] in {POWER GROUND}} {
                    dict set pin supply 1
                }
                incr index
            }
            SPECIAL {
                dict set pin supply 1
            }
            PORT {
                if {[llength $port]} {
                    lappend ports $port
                }
                set port [dict create shapes {}]
            }
            LAYER {
                set layer [lindex $tokens $index]
                incr index
                while {[lindex $tokens $index] in {MASK SPACING DESIGNRULEWIDTH}} {
                    incr index 2
                }
                set corners [lrange $tokens $index [expr {$index + 7}]]
                if {[lindex $corners 0] ne "(" || [lindex $corners 3] ne ")" || [lindex $corners 4] ne "("
                    || [lindex $corners 7] ne ")" || ![integers [lmap i {1 2 5 6} { lindex $corners $i }]]} {
                    error "layer $layer has no box"
                }
                lassign $corners -> x0 y0 -> -> x1 y1
                dict lappend port shapes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                incr index 8
            }
            PLACED - FIXED - COVER {
                lassign [lrange $tokens $index [expr {$index + 4}]] open x y close orient
                if {$open ne "(" || $close ne ")" || ![integers [list $x $y]]
                    || $orient ni {N S E W FN FS FE FW}} {
                    error "$keyword has no point and orientation"
                }
                dict set port place [list $x $y $orient]
                incr index 5
            }
            default {
                error "unknown keyword '$keyword'"
            }
        }
    }
    if {[llength $port]} {
        lappend ports $port
    }
    if {![dict exists $pin net]} {
        error "no NET"
    }
    dict set pin ports $ports
    return $pin
}

# placement, shapes and absolute box of a signal pin with exactly one placed port
proc place_pin {pin} {
    set ports [dict get $pin ports]
    if {[llength $ports] != 1} {
        error "[llength $ports] ports"
    }
    set port [lindex $ports 0]
    if {![dict exists $port place] || ![llength [dict get $port shapes]]} {
        error "no placed shape"
    }
    lassign [dict get $port place] x y orient
    set shapes [lsort [dict get $port shapes]]
    set boxes [lmap shape $shapes { oriented [lrange $shape 1 4] $orient }]
    dict set pin x $x
    dict set pin y $y
    dict set pin orient $orient
    dict set pin shapes $shapes
    dict set pin layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    dict set pin x0 [expr {$x + [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]}]
    dict set pin y0 [expr {$y + [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]}]
    dict set pin x1 [expr {$x + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]}]
    dict set pin y1 [expr {$y + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]}]
    return $pin
}

# units, die box and signal pins of a DEF, read as text up to the end of its PINS section
proc read_def {path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "%s can't be read" $path
        finish
    }
    set file [open $path]
    set unit ""
    set die ""
    set declared ""
    set section ""
    set statement {}
    set start 0
    set count 0
    set pins [dict create]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {$section eq ""} {
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> unit]} continue
            if {[regexp {^\s*DIEAREA\s+(.*);\s*$} $line -> points]} {
                set coordinates [regexp -all -inline {\-?\d+} $points]
                set xs [lmap {x y} $coordinates { set x }]
                set ys [lmap {x y} $coordinates { set y }]
                if {[llength $coordinates] >= 4 && [llength $coordinates] % 2 == 0} {
                    set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                }
                continue
            }
            if {[regexp {^\s*PINS\s+(\d+)\s*;\s*$} $line -> declared]} {
                set section pins
            }
            continue
        }
        if {[regexp {^\s*END\s+PINS\s*$} $line]} {
            set section end
            break
        }
        if {[regexp {^\s*#} $line]} continue
        set tokens [regexp -all -inline {\S+} $line]
        if {![llength $tokens]} continue
        if {![llength $statement]} {
            set start $number
        }
        lappend statement {*}$tokens
        if {[lindex $tokens end] ne ";"} continue
        incr count
        if {[catch {parse_pin $statement} pin]} {
            fail "%s line %d, pin %s can't be parsed: %s" [file tail $path] $start [lindex $statement 1] $pin
        } elseif {[dict exists $pins [dict get $pin name]]} {
            fail "%s line %d repeats pin %s" [file tail $path] $start [dict get $pin name]
        } elseif {![dict get $pin supply]} {
            if {[catch {place_pin $pin} placed]} {
                fail "%s line %d, pin %s can't be checked: %s" [file tail $path] $start [dict get $pin name] $placed
            } else {
                dict set pins [dict get $pin name] $placed
            }
        }
        set statement {}
    }
    close $file
    if {$unit eq ""} {
        fail "%s has no UNITS DISTANCE MICRONS" $path
    }
    if {$die eq ""} {
        fail "%s has no DIEAREA" $path
    }
    if {$section eq ""} {
        fail "%s has no PINS section" $path
    } elseif {$section ne "end" || [llength $statement]} {
        fail "%s ends inside its PINS section" $path
    } elseif {$count != $declared} {
        fail "%s declares %d pins and lists %d" $path $declared $count
    }
    dict create unit $unit die $die pins $pins
}

set layout [read_def $::env(DEF)]
set reference [read_def $::env(REFERENCE_DEF)]
if {$failures} {
    finish
}
if {[dict get $layout unit] != [dict get $reference unit]} {
    fail "the layout has %d units per um, the reference %d" [dict get $layout unit] [dict get $reference unit]
    finish
}
set unit [dict get $layout unit]
proc um {value} {
    expr {$value / double($::unit)}
}

foreach {label def} [list reference $reference layout $layout] {
    lassign [dict get $def die] x0 y0 x1 y1
    report "%s: %d signal pins, die %.3f x %.3f um" $label [dict size [dict get $def pins]] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]
}
lassign [dict get $reference die] reference_x0 reference_y0 reference_x1 reference_y1
lassign [dict get $layout die] die_x0 die_y0 die_x1 die_y1
set reference_pins [dict get $reference pins]
set layout_pins [dict get $layout pins]

# faults, listed up to a cap for each group
set listed 20
set faults [dict create]
set faulty [dict create]
proc fault {group name format args} {
    dict set ::faulty $name 1
    dict incr ::faults $group
    if {[dict get $::faults $group] <= $::listed} {
        fail $format {*}$args
    }
}

proc group_of {name} {
    foreach {group patterns} {
        edge {core_* snp* l2_*}
        west {ahb_* clk_* rst_* scan_* strap_core_id*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return other
}

proc microns {box} {
    join [lmap value $box { format %.3f [um $value] }] " "
}

# layer, shape and orientation
proc compare_shape {group name was now} {
    if {[dict get $now layers] ne [dict get $was layers]} {
        fault $group $name "pin %s is on %s, the reference on %s" $name [join [dict get $now layers] ,] [join [dict get $was layers] ,]
    } elseif {[dict get $now shapes] ne [dict get $was shapes]} {
        fault $group $name "pin %s has the shape %s um about its point, the reference %s um" $name \
            [join [lmap shape [dict get $now shapes] { microns [lrange $shape 1 4] }] ", "] \
            [join [lmap shape [dict get $was shapes] { microns [lrange $shape 1 4] }] ", "]
    }
    if {[dict get $now orient] ne [dict get $was orient]} {
        fault $group $name "pin %s is placed %s, the reference %s" $name [dict get $now orient] [dict get $was orient]
    }
}

# names in the reference's order along an edge and in the layout's, with ties flagged
proc edge_order {group names axis direction} {
    foreach pins {reference_pins layout_pins} {
        set along [lmap name $names {
            set pin [dict get [set ::$pins] $name]
            list [expr {[dict get $pin ${axis}0] + [dict get $pin ${axis}1]}] $name
        }]
        set along [lsort -integer -index 0 $along]
        foreach before [lrange $along 0 end-1] after [lrange $along 1 end] {
            if {[lindex $before 0] == [lindex $after 0]} {
                set side [expr {$pins eq "reference_pins" ? "in the reference" : "in the layout"}]
                fault $group [lindex $after 1] "%s pins %s and %s share their centre %s %s, so their order is not defined" \
                    $group [lindex $before 1] [lindex $after 1] $axis $side
            }
        }
        lappend orders [lmap entry $along { lindex $entry 1 }]
    }
    lassign $orders reference_order layout_order
    set position 0
    set out_of_order 0
    foreach was $reference_order now $layout_order {
        incr position
        if {$was ne $now} {
            incr out_of_order
            fault $group $now "%s pin %d from the %s is %s, the reference has %s" $group $position $direction $now $was
        }
    }
    if {$out_of_order} {
        fail "%s: %d of %d pins out of the reference's order" $group $out_of_order [llength $names]
    }
    return $out_of_order
}

# both sides hold the same signal pins
foreach name [lsort -dictionary [dict keys $reference_pins]] {
    if {![dict exists $layout_pins $name]} {
        fault [group_of $name] $name "pin %s of the reference is missing from the layout" $name
    }
}
foreach name [lsort -dictionary [dict keys $layout_pins]] {
    if {![dict exists $reference_pins $name]} {
        fault [group_of $name] $name "pin %s is not in the reference" $name
    }
}
set shared [lmap name [lsort -dictionary [dict keys $reference_pins]] {
    expr {[dict exists $layout_pins $name] ? $name : [continue]}
}]

# north and south pins keep their x, layer, shape, orientation and edge
set sides [dict create north {} south {}]
foreach name [lsort -dictionary [dict keys $reference_pins]] {
    if {[group_of $name] ne "edge"} continue
    set was [dict get $reference_pins $name]
    if {[dict get $was y1] == $reference_y1} {
        set side north
    } elseif {[dict get $was y0] == $reference_y0} {
        set side south
    } else {
        fault reference $name "pin %s touches neither the north nor the south edge in the reference" $name
        continue
    }
    dict lappend sides $side $name
    if {![dict exists $layout_pins $name]} continue
    set now [dict get $layout_pins $name]
    if {[dict get $now x0] != [dict get $was x0] || [dict get $now x1] != [dict get $was x1]} {
        fault $side $name "%s pin %s spans x %.3f to %.3f um, the reference %.3f to %.3f um" $side $name \
            [um [dict get $now x0]] [um [dict get $now x1]] [um [dict get $was x0]] [um [dict get $was x1]]
    }
    compare_shape $side $name $was $now
    if {$side eq "north" && [dict get $now y1] != $die_y1} {
        fault north $name "north pin %s is not on the top edge: it reaches y %.3f um, the die %.3f um" $name \
            [um [dict get $now y1]] [um $die_y1]
    }
    if {$side eq "south" && [dict get $now y0] != $die_y0} {
        fault south $name "south pin %s is not on the bottom edge: it starts at y %.3f um, the die %.3f um" $name \
            [um [dict get $now y0]] [um $die_y0]
    }
}
foreach side {north south} {
    set names [dict get $sides $side]
    edge_order $side [lmap name $names { expr {[dict exists $layout_pins $name] ? $name : [continue]} }] x west
    set equal [llength [lmap name $names { expr {[dict exists $faulty $name] ? [continue] : $name} }]]
    if {$equal == [llength $names]} {
        report "%s: %d pins equal to the reference" $side $equal
    } else {
        report "%s: %d of %d pins equal to the reference" $side $equal [llength $names]
    }
}

# west pins keep layer, shape and order, spread over the layout's own west edge
set names [lmap name $shared { expr {[group_of $name] eq "west" ? $name : [continue]} }]
foreach name $names {
    set was [dict get $reference_pins $name]
    set now [dict get $layout_pins $name]
    compare_shape west $name $was $now
    if {[dict get $now x0] != $die_x0} {
        fault west $name "west pin %s is not on the west edge: it starts at x %.3f um, the die %.3f um" $name \
            [um [dict get $now x0]] [um $die_x0]
    }
    if {[dict get $now y0] < $die_y0 || [dict get $now y1] > $die_y1 || [dict get $now x1] > $die_x1} {
        fault west $name "west pin %s reaches y %.3f to %.3f um, outside the die's %.3f to %.3f um" $name \
            [um [dict get $now y0]] [um [dict get $now y1]] [um $die_y0] [um $die_y1]
    }
}
set out_of_order [edge_order west $names y south]
set column [lsort -integer -index 0 [lmap name $names {
    list [expr {[dict get $layout_pins $name y0] + [dict get $layout_pins $name y1]}] $name
}]]
set spacing ""
foreach before [lrange $column 0 end-1] after [lrange $column 1 end] {
    set lower [dict get $layout_pins [lindex $before 1]]
    set upper [dict get $layout_pins [lindex $after 1]]
    set pitch [expr {([lindex $after 0] - [lindex $before 0]) / 2.0}]
    set spacing [expr {$spacing eq "" ? $pitch : min($spacing, $pitch)}]
    set common [lmap layer [dict get $upper layers] { expr {$layer in [dict get $lower layers] ? $layer : [continue]} }]
    if {[llength $common] && [dict get $upper y0] <= [dict get $lower y1]} {
        fault west [lindex $after 1] "west pins %s and %s touch on %s" [lindex $before 1] [lindex $after 1] [join $common ,]
    }
}
set spacing [expr {$spacing eq "" ? "none" : [format "%.3f um" [um $spacing]]}]
if {$out_of_order} {
    report "west: %d of %d pins in the reference's order, least spacing %s" \
        [expr {[llength $names] - $out_of_order}] [llength $names] $spacing
} else {
    report "west: %d pins in the reference's order, least spacing %s" [llength $names] $spacing
}

# any other pin keeps x, its distance from its edge, layer and shape
set others 0
foreach name $shared {
    if {[group_of $name] ne "other"} continue
    incr others
    set was [dict get $reference_pins $name]
    set now [dict get $layout_pins $name]
    set places {}
    foreach pin [list $was $now] die [list [dict get $reference die] [dict get $layout die]] {
        lassign $die x0 y0 x1 y1
        if {[dict get $pin y1] == $y1} {
            lappend places [list north [expr {[dict get $pin x0] - $x0}] [expr {$y1 - [dict get $pin y1]}]]
        } else {
            lappend places [list south [expr {[dict get $pin x0] - $x0}] [expr {[dict get $pin y0] - $y0}]]
        }
    }
    lassign $places before after
    if {$before ne $after} {
        lassign $before edge x y
        lassign $after edge_now x_now y_now
        fault other $name "pin %s starts at x %.3f um, %.3f um from the %s edge, the reference at x %.3f um, %.3f um from the %s edge" \
            $name [um $x_now] [um $y_now] $edge_now [um $x] [um $y] $edge
    }
    compare_shape other $name $was $now
}
if {$others} {
    report "other: %d pins, %d equal to the reference" $others \
        [llength [lmap name $shared { expr {[group_of $name] eq "other" && ![dict exists $faulty $name] ? $name : [continue]} }]]
}

dict for {group count} $faults {
    if {$count > $listed} {
        fail "%s: %d more pin faults not listed" $group [expr {$count - $listed}]
    }
}
if {[dict size $faulty]} {
    fail "%d of %d signal pins differ from the reference" [dict size $faulty] [dict size [dict merge $reference_pins $layout_pins]]
}
finish
