source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# outline
# Cells and macros fill UTILIZATION percent of the core, counting every flop outside the synchronizers as the scan flop that replaces it after this stage.
source [file join [file dirname [info script]] scan_cells.tcl]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {[$inst isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach inst [scan_candidates] {
    set master [$inst getMaster]
    set scan [$db findMaster [scan_master [$master getName]]]
    set growth [expr {([$scan getWidth] - [$master getWidth]) * [$master getHeight] / double($unit * $unit)}]
    set cell_area [expr {$cell_area + $growth}]
}

set site_width 0.054
set row_height 0.27
set margin 1.08
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    lassign $::env(OUTLINE) die_width die_height
} else {
    # die of ASPECT to 1 whose core, inside the margin, holds the area at UTILIZATION
    set aspect $::env(ASPECT)
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(UTILIZATION)}]
    set b [expr {-2.0 * $margin * (1.0 + 1.0 / $aspect)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set die_width [expr {(-$b + sqrt($b * $b - 4.0 / $aspect * $c)) * $aspect / 2.0}]
    set die_height [expr {$die_width / $aspect}]
}
set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
set sites [expr {int(ceil(($die_width - 2 * $margin) / $site_width))}]
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($unit)}]
set core_y [expr {[$core yMin] / double($unit)}]
set core_width [expr {[$core dx] / double($unit)}]
set core_height [expr {[$core dy] / double($unit)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# regions, west to east, as shares of the core width
set regions {
    control 0.00 0.08
    bank0   0.08 0.33
    middle  0.33 0.67
    bank1   0.67 1.00
}
foreach {name from to} $regions {
    dict set region $name [list [expr {$core_x + $from * $core_width}] [expr {$core_x + $to * $core_width}]]
}

# directory macros
# Each bank is a row of three mirrored pairs in the centre band. In a pair the left macro is flipped (MY), so that the pins of both face a shared channel, and pairs stand back to back with no rows between them.
set channel 10.0
set back_gap 2.0
set halo 1.0
set mouth 4.0
set macro_width 6.08
set macro_height 16.8
# The row is centred unless the layout gives the south band's height in rows (MACRO_SOUTH_ROWS).
if {[info exists ::env(MACRO_SOUTH_ROWS)] && $::env(MACRO_SOUTH_ROWS) ne ""} {
    set macro_y [expr {$core_y + $::env(MACRO_SOUTH_ROWS) * $row_height}]
} else {
    set macro_y [expr {$core_y + round(($core_height - $macro_height) / 2.0 / $row_height) * $row_height}]
}
foreach bank {bank0 bank1} {
    set macros [macros_of u_$bank]
    if {[llength $macros] != 6} {
        error "$bank has [llength $macros] macros, expected 6"
    }
    set row_width [expr {6 * $macro_width + 3 * $channel + 2 * $back_gap}]
    lassign [dict get $region $bank] west east
    if {$east - $west < $row_width} {
        error [format "region %s is %.1f um wide, its macro row needs %.1f um" $bank [expr {$east - $west}] $row_width]
    }
    set x [expr {($west + $east - $row_width) / 2.0}]
    foreach {left right} $macros {
        place_macro -macro_name [$left getName] -location [list $x $macro_y] -orientation MY
        set x [expr {$x + $macro_width + $channel}]
        place_macro -macro_name [$right getName] -location [list $x $macro_y] -orientation R0
        set channel_box [list [expr {$x - $channel + 2 * $halo}] [expr {$macro_y - $mouth}] \
            [expr {$x - 2 * $halo}] [expr {$macro_y + $macro_height + $mouth}]]
        dict lappend channels $bank $channel_box
        set x [expr {$x + $macro_width + $back_gap}]
    }
    set first [[lindex $macros 0] getBBox]
    set last [[lindex $macros end] getBBox]
    dict set span $bank [list [expr {[$first xMin] / double($unit)}] [expr {[$last xMax] / double($unit)}]]
}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows and taps
# Rows stop one um from each macro edge. The tap rule of the kit is 30 um, and 25 leaves room for rounding at row ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# room for hold buffers
# Every macro input needs a few hold buffers at its pin, so the channels are kept at most half full. The limit reaches 4 um past the macro row at both ends, because global routing overflowed at the channel mouths where the pins' wires turn. Fixed cells may not lie under a limit, so each box is cut into strips between the end caps and taps inside it.
proc fixed_columns {box} {
    lassign $box x1 y1 x2 y2
    set columns {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isBlock] || ![$inst isFixed]} continue
        set cell [$inst getBBox]
        set left [expr {[$cell xMin] / double($::unit)}]
        set right [expr {[$cell xMax] / double($::unit)}]
        set bottom [expr {[$cell yMin] / double($::unit)}]
        set top [expr {[$cell yMax] / double($::unit)}]
        if {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2} {
            lappend columns [list $left $right]
        }
    }
    lsort -real -index 0 $columns
}
dict for {bank boxes} $channels {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set from $x1
        foreach column [concat [fixed_columns $box] [list [list $x2 $x2]]] {
            lassign $column left right
            if {$left - $from > 0.5} {
                create_blockage -region [list $from $y1 $left $y2] -max_density 50
            }
            set from [expr {max($from, $right)}]
        }
    }
}

# pins
# North: each bank's request channel over its macro row, transaction commands and notifications over the middle.
# South: snoop channels on the central half with channel 0 to the west, the l2 bus on the western quarter in bus order.
# West: bus slave, clocks, resets, scan and strap, with the clocks at the centre line where the clock trunk starts.
proc edge_range {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}
lassign [dict get $span bank0] west east
set_io_pin_constraint -pin_names [ports_matching {core_req0_* core_refuse0_*}] -region [edge_range top $west $east]
lassign [dict get $span bank1] west east
set_io_pin_constraint -pin_names [ports_matching {core_req1_* core_refuse1_*}] -region [edge_range top $west $east]
lassign [dict get $region middle] west east
set_io_pin_constraint -pin_names [ports_matching {core_cmd_* core_note_* core_fill_*}] -region [edge_range top $west $east]

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($unit)}]
set die_height [expr {[$die dy] / double($unit)}]
set_io_pin_constraint -pin_names [ports_matching {snp0_*}] -region [edge_range bottom [expr {0.25 * $die_width}] [expr {0.50 * $die_width}]]
set_io_pin_constraint -pin_names [ports_matching {snp1_*}] -region [edge_range bottom [expr {0.50 * $die_width}] [expr {0.75 * $die_width}]]
set l2_pins [concat [ports_matching {l2_req_*}] [ports_matching {l2_fill_*}]]
set_io_pin_constraint -pin_names $l2_pins -region [edge_range bottom 0 [expr {0.25 * $die_width}]]
set_io_pin_constraint -pin_names $l2_pins -group -order

set centre [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [ports_matching {clk_*}] -region [edge_range left [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
set_io_pin_constraint -pin_names [ports_matching {ahb_* rst_* scan_* strap_core_id*}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# pins of an earlier layout
# The placer's choice within each region follows the netlist, so a layout that must keep another's pins (PINS_FROM, that layout's DEF) then takes every signal pin's layer and shape from it.
# In a lower outline (PINS_FOLLOW_OUTLINE) the north pins keep their distance from the top edge, and the west pins are
# scaled with the edge's height onto the nearest track, at least two tracks apart, so that they keep their order.
set follow [expr {[info exists ::env(PINS_FOLLOW_OUTLINE)] && $::env(PINS_FOLLOW_OUTLINE) ne ""}]
if {[info exists ::env(PINS_FROM)] && $::env(PINS_FROM) ne ""} {
    set tech [ord::get_db_tech]
    set file [open $::env(PINS_FROM)]
    set section 0
    set copied {}
    set west_pins {}
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $unit} {
            error "$::env(PINS_FROM) has $units units a micron, the block $unit"
        }
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> from_x0 from_y0 from_x1 from_y1]} {
            if {$follow && ($from_x0 != [$die xMin] || $from_y0 != [$die yMin] || $from_x1 != [$die xMax])} {
                error "$::env(PINS_FROM) has another width or origin than the block"
            }
            continue
        }
        if {[regexp {^PINS } $line]} {
            set section 1
            continue
        }
        if {!$section} continue
        if {[regexp {^END PINS} $line]} break
        if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set special [string match {*+ SPECIAL*} $line]
            continue
        }
        if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            continue
        }
        if {$special || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $::env(PINS_FROM) is not a port of the block"
        }
        if {$follow} {
            if {![info exists from_y1]} {
                error "$::env(PINS_FROM) gives no die area ahead of its pins"
            }
            if {$y + $y2 == $from_y1} {
                set y [expr {$y - ($from_y1 - [$die yMax])}]
            } elseif {$x + $x1 == $from_x0} {
                lappend west_pins [list $y $name $layer $x $x1 $y1 $x2 $y2]
            } elseif {$y + $y1 != $from_y0} {
                error "pin $name of $::env(PINS_FROM) is on no north, west or south edge"
            }
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        dict set copied $name 1
    }
    close $file
    if {[llength $west_pins]} {
        set layer [lindex $west_pins 0 2]
        lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternY 0] origin count pitch
        set scale [expr {double([$die yMax] - [$die yMin]) / ($from_y1 - $from_y0)}]
        set last ""
        foreach pin [lsort -integer -index 0 $west_pins] {
            lassign $pin y name layer x x1 y1 x2 y2
            set track [expr {round(($from_y0 + ($y - $from_y0) * $scale - $origin) / double($pitch))}]
            if {$last ne "" && $track < $last + 2} {
                set track [expr {$last + 2}]
            }
            set last $track
            set y [expr {$origin + $track * $pitch}]
            if {$y + $y1 < [$die yMin] || $y + $y2 > [$die yMax]} {
                error "west pin $name falls off the edge at y $y"
            }
            set bterm [$block findBTerm $name]
            set bpin [lindex [$bterm getBPins] 0]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            $bpin setPlacementStatus PLACED
        }
        puts "pins: [llength $west_pins] west pins spread over the edge in their order"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $copied [$bterm getName]]} {
            error "port [$bterm getName] has no pin in $::env(PINS_FROM)"
        }
    }
    puts "pins: [dict size $copied] taken from $::env(PINS_FROM)"
}

# routing layers
set_routing_layers -signal M2-M7 -clock M2-M7

write_db $::env(OUT)
