# spare clusters
# Clusters stand on a grid along the strip, a few um clear of the macros. Each holds one cell of every kind in
# spare_kinds, all LVT. Gate inputs and flop data inputs are tied to the cluster's own low tie, outputs stay open,
# and the gates, ties and tie nets are kept from optimization. The flops stay free, because a kept flop stops the
# tree builder: the clock tree and the scan stitching take them like any other register.
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set spare_kinds {
    flop0 SDFHx1 inv0 INVx2 inv1 INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 tielo TIELOx1
    flop1 SDFHx1 and2 AND2x2 or2 OR2x2 xor2 XOR2x1 aoi22 AOI22x1 oai22 OAI22x1 tiehi TIEHIx1
}
set spare_rows 2
set spare_pitch [expr {$::env(SPARE_PITCH) * $unit}]
set spare_bands $::env(SPARE_BANDS)
set macro_clearance [expr {$::env(SPARE_MACRO_CLEARANCE) * $unit}]

proc master_of {name} {
    set master [$::db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "no cell ${name}_ASAP7_75t_L"
    }
    return $master
}

proc port_net_of {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net at port $name"
    }
    $bterm getNet
}

proc row_orient {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row at y [expr {$y / double($::unit)}] um"
}

# registers of one clock, through clock gates
proc registers_of_clock {port} {
    set found {}
    set seen {}
    set queue [list [port_net_of $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm ENA] eq "NULL"} {
                lappend found $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# cluster footprint, clear of the macros and their clearance
set footprint_width 0
set kinds_per_row [expr {[llength $spare_kinds] / 2 / $spare_rows}]
for {set row 0} {$row < $spare_rows} {incr row} {
    set width 0
    foreach {kind master} [lrange $spare_kinds [expr {2 * $row * $kinds_per_row}] [expr {2 * ($row + 1) * $kinds_per_row - 1}]] {
        set width [expr {$width + [[master_of $master] getWidth]}]
    }
    set footprint_width [expr {max($footprint_width, $width)}]
}
set footprint_height [expr {$spare_rows * $row_height}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
            [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
    }
}
# a fixed cell may not stand under the density limits of the macro channels either
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# stretches of the strip kept clear of clusters over the core's height (SPARE_KEEPOUT, pairs of x in um)
foreach {from to} [expr {[info exists ::env(SPARE_KEEPOUT)] ? $::env(SPARE_KEEPOUT) : ""}] {
    lappend macro_boxes [list [expr {round($from * $unit)}] [$core yMin] [expr {round($to * $unit)}] [$core yMax]]
}

proc footprint_clear {x y} {
    set x0 [expr {$x - $::footprint_width / 2}]
    set y0 [expr {$y - $::footprint_height / 2}]
    set x1 [expr {$x0 + $::footprint_width}]
    set y1 [expr {$y0 + $::footprint_height}]
    if {$x0 < [$::core xMin] || $x1 > [$::core xMax]} {
        return 0
    }
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# grid: equal columns over the core, bands at equal heights
# A site over a macro moves along x to the nearest clear spot within half a pitch, or is left out.
set columns [expr {max(1, round([$core dx] / double($spare_pitch)))}]
set column_pitch [expr {[$core dx] / double($columns)}]
set band_pitch [expr {[$core dy] / double($spare_bands)}]
set sites {}
for {set band 0} {$band < $spare_bands} {incr band} {
    set y [expr {[$core yMin] + ($band + 0.5) * $band_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $column_pitch}]
        set placed 0
        for {set step 0} {$step <= $column_pitch / 2 / $site_width} {incr step} {
            foreach direction {1 -1} {
                set shifted [expr {$x + $direction * $step * $site_width}]
                if {[footprint_clear $shifted $y]} {
                    lappend sites [list $shifted $y]
                    set placed 1
                    break
                }
            }
            if {$placed} break
        }
        if {!$placed} {
            puts [format "spare site at %.1f %.1f um lies over a macro: left out" [expr {$x / $unit}] [expr {$y / $unit}]]
        }
    }
}
set sites [lsort -real -index 1 [lsort -real -index 0 $sites]]
set sites [lsort -real -index 0 $sites]

# fabric flops: each cluster nearest to a clk_fabric register holds one
set fabric_clusters {}
foreach register [registers_of_clock clk_fabric] {
    set box [$register getBBox]
    set best -1
    set best_distance 0
    set index 0
    foreach site $sites {
        lassign $site x y
        set distance [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    dict set fabric_clusters $best 1
}

set mesh_clock [port_net_of clk_mesh]
set fabric_clock [port_net_of clk_fabric]
set scan_enable [port_net_of scan_en]

# A spare stays where it is put, FIRM on a legal site clear of taps, macros, blockages and other spares, so that a cluster keeps
# together while the legalizer moves the logic around it.
set taken_boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend taken_boxes [$inst getBBox]
    }
}
set taken {}
foreach box $taken_boxes {
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}

proc place_in_row {insts x y} {
    set cursor [expr {[$::core xMin] + round(($x - [$::core xMin]) / double($::site_width)) * $::site_width}]
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set clear 0
        while {!$clear} {
            if {$cursor + $width > [$::core xMax]} {
                error "no room in the row at y [expr {$y / double($::unit)}] um for [$inst getName]"
            }
            set clear 1
            foreach span [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}] {
                lassign $span x0 x1
                if {$x1 > $cursor && $x0 < $cursor + $width} {
                    set cursor [expr {[$::core xMin] + int(ceil(($x1 - [$::core xMin]) / double($::site_width))) * $::site_width}]
                    set clear 0
                    break
                }
            }
        }
        $inst setOrient [row_orient $y]
        $inst setLocation $cursor $y
        $inst setPlacementStatus FIRM
        dict lappend ::taken $y [list $cursor [expr {$cursor + $width}]]
        set cursor [expr {$cursor + $width}]
    }
}

# cells of each cluster, in two rows about the site
set created 0
set index 0
foreach site $sites {
    lassign $site x y
    set name [format "spare_c%02d" $index]
    set low [odb::dbNet_create $block ${name}_low]
    set bottom [expr {[$core yMin] + round(($y - $row_height - [$core yMin]) / $row_height) * $row_height}]
    set rows {}
    set count 0
    foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block [master_of $master] ${name}_$kind]
        dict lappend rows [expr {$count / $kinds_per_row}] $inst
        incr count
        incr created
        switch -glob $kind {
            flop* {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $scan_enable
                set fabric [expr {$kind eq "flop1" && [dict exists $fabric_clusters $index]}]
                [$inst findITerm CLK] connect [expr {$fabric ? $fabric_clock : $mesh_clock}]
            }
            tielo {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
            }
            tiehi {
                $inst setDoNotTouch 1
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    dict for {row insts} $rows {
        place_in_row $insts [expr {$x - $footprint_width / 2}] [expr {$bottom + $row * $row_height}]
    }
    $low setDoNotTouch 1
    incr index
}
puts "spare clusters: [llength $sites], each of [expr {[llength $spare_kinds] / 2}] cells, [dict size $fabric_clusters] with a clk_fabric flop"

# revision field
# Beside each tie cell of the ID register's revision field stands one of the other value, so that a bit changes by
# moving one short wire.
if {[info exists ::env(REVISION_TIES)]} {
    set revision_ties {}
    foreach inst [$block getInsts] {
        if {[string match $::env(REVISION_TIES) [$inst getName]]} {
            lappend revision_ties $inst
        }
    }
    if {[llength $revision_ties] != 8} {
        error "[llength $revision_ties] tie cells match $::env(REVISION_TIES), where the revision field has 8"
    }
    foreach tie $revision_ties {
        if {![regexp {(\d+)\D*$} [$tie getName] -> bit]} {
            error "no bit number in [$tie getName]"
        }
        set value [expr {[string match TIEHI* [[$tie getMaster] getName]] ? 1 : 0}]
        set partner [odb::dbInst_create $block [master_of [expr {$value ? "TIELOx1" : "TIEHIx1"}]] spare_revision_$bit]
        set box [$tie getBBox]
        set row [expr {[$core yMin] + round(([$box yMin] - [$core yMin]) / double($row_height)) * $row_height}]
        place_in_row [list $tie $partner] [$box xMin] $row
        $partner setDoNotTouch 1
        $tie setDoNotTouch 1
        [[$tie findITerm [expr {$value ? "H" : "L"}]] getNet] setDoNotTouch 1
        incr created
    }
    puts "revision field: [llength $revision_ties] tie cells, each with a partner of the other value"
}

set cells 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] && ![string match TAPCELL* [$inst getName]]} {
        incr cells
    }
}
puts [format "spare cells: %d of %d placed cells (%.2f%%)" $created $cells [expr {100.0 * $created / $cells}]]
