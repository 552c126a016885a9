source [file join [file dirname [info script]] check_common.tcl]

require_env IN
require_env REPORT value
file mkdir [file dirname $::env(REPORT)]
set bin_width [expr {[info exists ::env(BIN)] ? $::env(BIN) : 10.0}]
set minimum_free [expr {[info exists ::env(MIN_FREE)] ? $::env(MIN_FREE) : ""}]

read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::unit)}
}

# bands beside the macro row
# The row's lower and upper edges cut the core into a south and a north band along the whole strip. Where a stretch
# holds no macro, its wires may cross the row's height too, so there the whole column is judged.
set core [$block getCoreArea]
set macro_bottom ""
set macro_top ""
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    if {$macro_bottom eq "" || [$box yMin] < $macro_bottom} {
        set macro_bottom [$box yMin]
    }
    if {$macro_top eq "" || [$box yMax] > $macro_top} {
        set macro_top [$box yMax]
    }
}
if {$macro_bottom eq ""} {
    fail "no macro in %s" $::env(IN)
    finish
}
set bands [list south [$core yMin] $macro_bottom north $macro_top [$core yMax] whole [$core yMin] [$core yMax]]
set macro_spans {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
report "core %.3f to %.3f um, macro row %.3f to %.3f um, south band %.3f um, north band %.3f um" \
    [um [$core yMin]] [um [$core yMax]] [um $macro_bottom] [um $macro_top] \
    [um [expr {$macro_bottom - [$core yMin]}]] [um [expr {[$core yMax] - $macro_top}]]

# horizontal tracks of M4 and M6 in each band, less those under the supply straps
set layers {M4 M6}
proc track_ys {layer} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set ys {}
    for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
        lassign [$grid getGridPatternY $pattern] origin count step
        for {set index 0} {$index < $count} {incr index} {
            lappend ys [expr {$origin + $index * $step}]
        }
    }
    lsort -integer -unique $ys
}
proc strap_spans {layer} {
    set spans {}
    set spacing [[$::tech findLayer $layer] getSpacing]
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne [$::tech findLayer $layer] || [$box getDir] != 0} continue
                lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}] [$box xMin] [$box xMax]]
            }
        }
    }
    return $spans
}

set columns [expr {int(ceil([$core dx] / ($bin_width * $unit)))}]
foreach {band low high} $bands {
    for {set column 0} {$column < $columns} {incr column} {
        set capacity($band,$column) 0
        set demand($band,$column) 0
    }
}
foreach layer $layers {
    set ys [track_ys $layer]
    set straps [strap_spans $layer]
    foreach {band low high} $bands {
        set inside [lmap y $ys { expr {$y >= $low && $y <= $high ? $y : [continue]} }]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * $bin_width * $unit)}]
            set open 0
            foreach y $inside {
                set blocked 0
                foreach strap $straps {
                    lassign $strap y1 y2 x1 x2
                    if {$y > $y1 && $y < $y2 && $x >= $x1 && $x <= $x2} {
                        set blocked 1
                        break
                    }
                }
                if {!$blocked} {
                    incr open
                }
            }
            incr capacity($band,$column) $open
        }
    }
}

# demand from the global route's guides
# A guide on M4 or M6 takes one track in every gcell row that it covers, on each edge between two gcell columns
# that it crosses, so a guide of one gcell (a via's landing) takes none. The figure of a stretch is the largest over
# the gcell edges inside it.
set gcell ""
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        incr guides
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} continue
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set height [$box dy]
        if {$gcell eq "" || $height < $gcell} {
            set gcell $height
        }
    }
}
if {!$guides} {
    fail "%s holds no global route guides" $::env(IN)
    finish
}
report "%d guides, gcell %.3f um" $guides [um $gcell]
set gcell_columns [expr {int(ceil([$core xMax] / double($gcell))) + 1}]
foreach {band low high} $bands {
    set usage($band) [lrepeat $gcell_columns 0]
}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach {band low high} $bands {
        set top [expr {min($y2, $high)}]
        set bottom [expr {max($y1, $low)}]
        if {$top <= $bottom} continue
        set rows [expr {max(1, round(($top - $bottom) / double($gcell)))}]
        for {set column [expr {$x1 / $gcell}]} {$column < [expr {($x2 + $gcell - 1) / $gcell - 1}]} {incr column} {
            lset usage($band) $column [expr {[lindex $usage($band) $column] + $rows}]
        }
    }
}
foreach {band low high} $bands {
    for {set column 0} {$column < $gcell_columns} {incr column} {
        set x [expr {($column + 0.5) * $gcell - [$core xMin]}]
        set bin [expr {int($x / ($bin_width * $unit))}]
        if {$bin < 0 || $bin >= $columns} continue
        set used [lindex $usage($band) $column]
        if {$used > $demand($band,$bin)} {
            set demand($band,$bin) $used
        }
    }
}

# table along the strip
set out [open $::env(REPORT) w]
puts $out "x_um\tband\tjudged\ttracks\tdemand\tfree\tfree_share"
foreach {band low high} $bands {
    set least ""
    set peak 0
    for {set column 0} {$column < $columns} {incr column} {
        set tracks $capacity($band,$column)
        set used $demand($band,$column)
        set free [expr {$tracks - $used}]
        set share [expr {$tracks ? double($free) / $tracks : 0.0}]
        set x [expr {[um [$core xMin]] + $column * $bin_width}]
        set x0 [expr {[$core xMin] + round($column * $bin_width * $unit)}]
        set x1 [expr {$x0 + round($bin_width * $unit)}]
        set beside 0
        foreach span $macro_spans {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                set beside 1
            }
        }
        set judged [expr {$band eq "whole" ? !$beside : $beside}]
        puts $out [format "%.1f\t%s\t%s\t%d\t%d\t%d\t%.3f" $x $band [expr {$judged ? "yes" : "no"}] $tracks $used $free $share]
        if {!$judged} continue
        if {$least eq "" || $share < [lindex $least 0]} {
            set least [list $share $x $tracks $used $free]
        }
        if {$used > [lindex $peak 0]} {
            set peak [list $used $x $tracks]
        }
    }
    lassign $least share x tracks used free
    if {$least eq ""} continue
    report "%s: least free %d of %d tracks (%.1f%%) at x %.1f um, peak demand %d tracks at x %.1f um" \
        $band $free $tracks [expr {100.0 * $share}] $x [lindex $peak 0] [lindex $peak 1]
    if {$minimum_free ne "" && $share < $minimum_free} {
        fail "%s keeps %.1f%% of its tracks free at x %.1f um, below %.1f%%" $band [expr {100.0 * $share}] $x \
            [expr {100.0 * $minimum_free}]
    }
}
close $out
finish
