source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

foreach name {DEF NETLIST SYNCHRONIZERS} {
    require_env $name
}
require_env FLOW_DIR directory
if {[info exists target(outline)]} {
    require_env FLOORPLAN_START value
    require_env FLOORPLAN_PLACED value
} else {
    require_env FLOW_UTILIZATION value
    require_env FLOW_ASPECT value
}
require_env OUT_DIR output

read_kit_lefs
read_def $::env(DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# the flow's settings, or the top level's outline
if {[info exists target(outline)]} {
    set sizes [regexp -all -inline {\S+} $target(outline)]
    lassign $sizes outline_width outline_height
    if {[llength $sizes] != 2 || ![string is double -strict $outline_width] || ![string is double -strict $outline_height]
        || $outline_width <= 0 || $outline_height <= 0} {
        fail "FLOORPLAN_OUTLINE '%s' is not a width and a height in um" $target(outline)
        finish
    }
    set bars [list FLOORPLAN_START $target(utilization)]
    if {[info exists target(placed_utilization)]} {
        lappend bars FLOORPLAN_PLACED $target(placed_utilization)
    }
    foreach {name value} $bars {
        if {![string is double -strict $value]} {
            fail "%s '%s' is not a utilization in percent" $name $value
            finish
        }
    }
} else {
    if {![string is double -strict $::env(FLOW_UTILIZATION)] || $::env(FLOW_UTILIZATION) != $target(utilization)} {
        fail "the flow sets utilization %s, not %.1f" $::env(FLOW_UTILIZATION) $target(utilization)
    }
    if {![string is double -strict $::env(FLOW_ASPECT)] || $::env(FLOW_ASPECT) != $target(aspect)} {
        fail "the flow sets aspect %s, not %.1f" $::env(FLOW_ASPECT) $target(aspect)
    }
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
report "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect
if {[info exists target(outline)]} {
    set tolerance [expr {round($target(outline_tolerance) * $unit)}]
    if {abs([$die dx] - round($outline_width * $unit)) > $tolerance || abs([$die dy] - round($outline_height * $unit)) > $tolerance} {
        fail "die %.3f x %.3f um is not the outline %.3f x %.3f um" $die_width $die_height $outline_width $outline_height
    }
} elseif {abs($aspect / $target(aspect) - 1.0) > $target(aspect_tolerance)} {
    fail "aspect %.3f is not %.1f to 1" $aspect $target(aspect)
}

set rows [$block getRows]
if {![llength $rows]} {
    fail "the layout has no rows"
    finish
}
set row_boxes [lmap row $rows { $row getBBox }]
set core_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes { $box xMin }]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes { $box yMin }]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes { $box xMax }]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes { $box yMax }]]
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]

# utilization
# The starting figure counts the synthesized instances, as scan cells where they were swapped, and the macros. Cells that the flow added later (repair and scan output buffers, taps) count only in the placed figure.
set synthesized [dict create]
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]
        && $master ni {module input output inout wire assign}} {
        dict set synthesized [plain_name $name] 1
    }
}
close $netlist
if {![dict size $synthesized]} {
    fail "no instance read from %s" $::env(NETLIST)
}

set start_area 0.0
set placed_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[physical_only $master]} continue
    set placed_area [expr {$placed_area + $area}]
    if {[dict exists $synthesized [plain_name [$inst getName]]]} {
        set start_area [expr {$start_area + $area}]
    }
}
set start_utilization [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
report "core %.1f um2, macros %.1f um2, synthesized cells %.1f um2, placed cells %.1f um2" \
    $core_area $macro_area $start_area $placed_area
report "utilization: starting %.2f%%, placed %.2f%%" $start_utilization $placed_utilization
if {abs($start_utilization - $target(utilization)) > $target(utilization_tolerance)} {
    fail "starting utilization %.2f%% is not %.1f%%" $start_utilization $target(utilization)
}
if {[info exists target(placed_utilization)]
    && abs($placed_utilization - $target(placed_utilization)) > $target(placed_utilization_tolerance)} {
    fail "placed utilization %.2f%% is not %.1f%%" $placed_utilization $target(placed_utilization)
} elseif {[info exists target(outline)] && ![info exists target(placed_utilization)]} {
    report "placed utilization not held: FLOORPLAN_PLACED is none"
}
if {$unplaced} {
    fail "%d instances are not placed" $unplaced
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set expected [expr {[llength $target(macro_banks)] * $target(macros_per_bank)}]
if {[llength $macros] != $expected} {
    fail "%d macros, expected %d" [llength $macros] $expected
}

foreach inst $macros {
    if {[$inst getOrient] ni $target(macro_orientations)} {
        fail "macro %s is %s, not upright" [plain_name [$inst getName]] [$inst getOrient]
    }
    if {[[$inst getMaster] getName] ne $target(macro_master)} {
        fail "macro %s is a %s" [plain_name [$inst getName]] [[$inst getMaster] getName]
    }
}

proc pins_face {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2.0 > $middle} {
            incr east
        } else {
            incr west
        }
    }
    if {$east && !$west} {
        return east
    }
    if {$west && !$east} {
        return west
    }
    return mixed
}

set halo [expr {round($target(macro_halo) * $unit)}]
foreach bank $target(macro_banks) {
    set members {}
    foreach inst $macros {
        if {[string first $bank. [plain_name [$inst getName]]] == 0} {
            lappend members [list [[$inst getBBox] xMin] $inst]
        }
    }
    set members [lmap entry [lsort -integer -index 0 $members] { lindex $entry 1 }]
    if {[llength $members] != $target(macros_per_bank)} {
        fail "%s has %d macros, expected %d" $bank [llength $members] $target(macros_per_bank)
        continue
    }
    foreach {left right} $members {
        set names [list [plain_name [$left getName]] [plain_name [$right getName]]]
        if {[$left getOrient] eq [$right getOrient]} {
            fail "pair %s is not mirrored" $names
        }
        if {[pins_face $left] ne "east" || [pins_face $right] ne "west"} {
            fail "pair %s has pins facing %s and %s, not a shared channel" $names [pins_face $left] [pins_face $right]
        }
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
            fail "pair %s is not aligned" $names
        }
        report "pair %s: %s %s, channel %.2f um" $names [$left getOrient] [$right getOrient] $channel
        if {$channel < 2 * $target(macro_halo)} {
            fail "pair %s has a channel of %.2f um, less than both halos" $names $channel
        }
    }
}

# keep-outs
# Rows must stop at the halo around every macro, and no cell may sit inside it.
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set name [plain_name [$inst getName]]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            fail "row %s enters the keep-out of %s" [$row getName] $name
        }
    }
}
set keep_out_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo
            && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
            incr keep_out_cells
            if {$keep_out_cells <= 10} {
                fail "cell %s lies in the keep-out of %s" [plain_name [$inst getName]] [plain_name [$macro getName]]
            }
        }
    }
}
if {$keep_out_cells > 10} {
    fail "%d cells lie in macro keep-outs in all" $keep_out_cells
}

# pins
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        return north
    }
    if {[$box yMin] == [$die yMin]} {
        return south
    }
    if {[$box xMin] == [$die xMin]} {
        return west
    }
    if {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

proc pin_along {bterm edge} {
    set box [$bterm getBBox]
    if {$edge in {north south}} {
        return [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set signal_ports 0
set misplaced 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set name [plain_name [$bterm getName]]
    if {[llength [$bterm getBPins]] == 0 || [[$bterm getBBox] dx] == 0} {
        fail "port %s has no pin shape" $name
        continue
    }
    set rule ""
    foreach {patterns place} $target(pins) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule $place
                break
            }
        }
        if {$rule ne ""} break
    }
    if {$rule eq ""} {
        fail "port %s has no planned edge" $name
        continue
    }
    lassign $rule edge from to
    set actual [pin_edge $bterm]
    set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
    set start [expr {$edge in {north south} ? [$die xMin] : [$die yMin]}]
    set share [expr {([pin_along $bterm $actual] - $start) / double($length)}]
    if {$actual ne $edge || $share < $from || $share > $to} {
        incr misplaced
        if {$misplaced <= 20} {
            fail "port %s is on the %s edge at %.3f, planned %s %.2f to %.2f" $name $actual $share $edge $from $to
        }
    }
}
if {$misplaced > 20} {
    fail "%d ports are off their planned edge in all" $misplaced
}
report "%d signal ports checked" $signal_ports

# snp0_* west of snp1_*
lassign $target(pins_west_of) western eastern
set western_max -1
set eastern_min -1
foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[string match $western $name]} {
        set western_max [expr {max($western_max, [[$bterm getBBox] xMax])}]
    } elseif {[string match $eastern $name]} {
        set x [[$bterm getBBox] xMin]
        set eastern_min [expr {$eastern_min < 0 ? $x : min($eastern_min, $x)}]
    }
}
if {$western_max < 0 || $eastern_min < 0} {
    fail "no ports match %s or %s" $western $eastern
} elseif {$western_max >= $eastern_min} {
    fail "%s reach %.2f um, east of %s from %.2f um" $western [um $western_max] $eastern [um $eastern_min]
}

# l2 bus order
set ordered {}
foreach pattern $target(pins_in_order) {
    set group {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [plain_name [$bterm getName]]]} {
            lappend group [plain_name [$bterm getName]]
        }
    }
    lappend ordered {*}[lsort -dictionary $group]
}
set steps {}
set previous ""
foreach name $ordered {
    set x [pin_along [$block findBTerm $name] south]
    if {$previous ne ""} {
        lappend steps [expr {$x > $previous ? 1 : ($x < $previous ? -1 : 0)}]
    }
    set previous $x
}
if {![llength $ordered]} {
    fail "no ports match %s" $target(pins_in_order)
} elseif {[lsort -unique $steps] ni {1 -1}} {
    fail "ports %s are not placed in bus order" $target(pins_in_order)
} else {
    report "%d ports %s in bus order" [llength $ordered] $target(pins_in_order)
}

# l2 registers
# The registers one logic stage from an L2 pin stay near the die's centre line, which the L2 bus reaches alike from either quarter.
proc l2_registers {} {
    set found {}
    set seen {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match l2_* [plain_name [$bterm getName]]]} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen $forward,[$net getName]]} continue
            dict set seen $forward,[$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst isBlock]} continue
                if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    dict values $found
}
set die [$block getDieArea]
set centre_line [expr {([$die xMin] + [$die xMax]) / 2.0}]
set l2_registers [l2_registers]
set farthest 0.0
foreach inst $l2_registers {
    set box [$inst getBBox]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_line)}]]
    set farthest [expr {max($farthest, $offset)}]
    if {$offset > $target(l2_register_reach)} {
        fail "l2 register %s is %.1f um from the centre line, over %.1f" [plain_name [$inst getName]] $offset $target(l2_register_reach)
    }
}
if {![llength $l2_registers]} {
    fail "no register is one logic stage from an l2 port"
} else {
    report "%d l2 registers, the farthest %.1f um from the centre line" [llength $l2_registers] $farthest
}

# routing layers
proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        return -1
    }
    return $number
}
lassign [lmap layer $target(signal_layers) { layer_number $layer }] signal_low signal_high
lassign [lmap layer $target(supply_layers) { layer_number $layer }] supply_low supply_high

foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [layer_number [[$box getTechLayer] getName]]
            if {!$supply && ($number < $signal_low || $number > $signal_high)} {
                fail "signal port %s is on %s" [plain_name [$bterm getName]] [[$box getTechLayer] getName]
            }
            if {$supply && ($number < $supply_low || $number > $supply_high)} {
                fail "supply port %s is on %s, not %s" [$bterm getName] [[$box getTechLayer] getName] $target(supply_layers)
            }
        }
    }
}

# Wires are read from the DEF text, which gives every routed segment's layer.
set def [open $::env(DEF)]
set section ""
set net ""
set signal_layers_used {}
set supply_layers_used {}
while {[gets $def line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS)\s} $line -> section]} continue
    if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} continue
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+)\s+(M\d+|Pad|V\d+)} $line] {
        if {$section eq "NETS"} {
            dict incr signal_layers_used $layer
        } else {
            dict incr supply_layers_used $layer
        }
    }
}
close $def
dict for {layer count} $signal_layers_used {
    set number [layer_number $layer]
    if {$number < $signal_low || $number > $signal_high} {
        fail "%d signal wire segments on %s" $count $layer
    }
}
foreach layer $target(supply_layers) {
    if {![dict exists $supply_layers_used $layer]} {
        fail "no supply wiring on %s" $layer
    }
}
report "signal wiring on %s, supply wiring on %s" \
    [expr {[dict size $signal_layers_used] ? [lsort -dictionary [dict keys $signal_layers_used]] : "no layer yet"}] \
    [lsort -dictionary [dict keys $supply_layers_used]]

# the flow's layer settings
set settings 0
foreach script [glob -nocomplain -directory $::env(FLOW_DIR) *.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {match option low high} [regexp -all -inline {(-signal|-clock)\s+(M\d+)-(M\d+)} $text] {
        incr settings
        if {[layer_number $low] < $signal_low || [layer_number $high] > $signal_high} {
            fail "%s sets %s layers %s-%s" [file tail $script] $option $low $high
        }
    }
}
if {!$settings} {
    fail "no set_routing_layers found in %s" $::env(FLOW_DIR)
}

# scan chains
set synchronizers {}
set file [open $::env(SYNCHRONIZERS)]
while {[gets $file line] >= 0} {
    if {[llength $line] == 2} {
        lappend synchronizers [lindex $line 1]
    }
}
close $file
if {![llength $synchronizers]} {
    fail "no synchronizer listed in %s" $::env(SYNCHRONIZERS)
}
foreach prefix $synchronizers {
    set found 0
    foreach inst [$block getInsts] {
        if {[string first $prefix. [plain_name [$inst getName]]] == 0} {
            set found 1
            break
        }
    }
    if {!$found} {
        fail "synchronizer %s is not in the layout" $prefix
    }
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SI] ne ""}
}

proc is_repeater {inst} {
    regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]
}

proc inverts {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# registers reached from a clock port through buffers, inverters and clock gates
proc clocked_by {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return {}
    }
    set found [dict create]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
                dict set found [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# the next scan input or scan output behind a net, through buffers and inverters
proc chain_successors {net parity} {
    set found {}
    set queue [list [list $net $parity]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [plain_name [$bterm getName]]]} {
                lappend found [list port [plain_name [$bterm getName]] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$parity ^ [inverts $inst]}]]
                    }
                }
            }
        }
    }
    return $found
}

set mesh_flops [clocked_by $target(mesh_clock)]
set fabric_flops [clocked_by $target(fabric_clock)]
report "%d registers on %s, %d on %s" [dict size $mesh_flops] $target(mesh_clock) [dict size $fabric_flops] $target(fabric_clock)

set on_chain [dict create]
set chain_file [open [file join $::env(OUT_DIR) scan_chains.txt] w]
set mesh_lengths {}
for {set chain 0} {$chain < $target(scan_chains)} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL"} {
        fail "port scan_in\[%d\] is missing" $chain
        continue
    }
    if {$chain >= [lindex $target(mesh_chains) 0] && $chain <= [lindex $target(mesh_chains) 1]} {
        set clock $target(mesh_clock)
        set domain $mesh_flops
    } else {
        set clock $target(fabric_clock)
        set domain $fabric_flops
    }
    set flops {}
    set parity 0
    set net [$in getNet]
    set end ""
    while {1} {
        set next [chain_successors $net $parity]
        if {[llength $next] != 1} {
            fail "chain %d forks or stops after %d flops (%d successors)" $chain [llength $flops] [llength $next]
            break
        }
        lassign [lindex $next 0] kind object parity
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [plain_name [$object getName]]
        if {[dict exists $on_chain $name]} {
            fail "flop %s is on chain %d and chain %s" $name $chain [dict get $on_chain $name]
            break
        }
        dict set on_chain $name $chain
        lappend flops $name
        if {![dict exists $domain [$object getName]]} {
            fail "chain %d holds %s, which %s does not clock" $chain $name $clock
        }
        foreach prefix $synchronizers {
            if {[string first $prefix. $name] == 0} {
                fail "chain %d holds synchronizer flop %s" $chain $name
            }
        }
        # the flop's QN inverts
        set parity [expr {$parity ^ 1}]
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        fail "chain %d ends at %s" $chain $end
    }
    if {![llength $flops]} {
        fail "chain %d holds no flop" $chain
    }
    if {$clock eq $target(mesh_clock)} {
        lappend mesh_lengths [llength $flops]
    }
    report "chain %d: %s, %d flops, %s" $chain $clock [llength $flops] [expr {$parity ? "inverting" : "not inverting"}]
    puts $chain_file [list $chain $clock [llength $flops] $parity {*}$flops]
}
close $chain_file

if {[llength $mesh_lengths]} {
    set longest [tcl::mathfunc::max {*}$mesh_lengths]
    set shortest [tcl::mathfunc::min {*}$mesh_lengths]
    if {$longest - $shortest > $target(chain_balance)} {
        fail "mesh chains hold %d to %d flops" $shortest $longest
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $on_chain [plain_name [$inst getName]]]} {
            fail "scan flop %s is on no chain" [plain_name [$inst getName]]
        }
    }
}
report "%d scan flops, %d on chains" $scan_flops [dict size $on_chain]
if {!$scan_flops} {
    fail "the layout has no scan flop"
}

finish
