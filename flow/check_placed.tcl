source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
read_db $::env(IN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

# constraints
# Every query of the SDC must find something, so a constraint that matches nothing stops the check.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list unchecked_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$::env(MODE) eq "func" && ![check_setup -verbose]} {
    fail "check_setup finds unconstrained endpoints or other faults in $::env(MODE)"
}

# macros
set core [$block getCoreArea]
set grid [expr {[$tech getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is [$inst getOrient], not upright"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
}
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            fail "[$a getName] overlaps [$b getName]"
        }
    }
}
foreach bank {u_bank0 u_bank1} {
    set index 0
    foreach inst [macros_of $bank] {
        set expected [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expected} {
            fail "[$inst getName] is [$inst getOrient]; its pins face the channel only as $expected"
        }
        incr index
    }
    if {$index != 6} {
        fail "$bank has $index macros"
    }
}

# keep-outs
set halo [expr {round(1.0 * $unit)}]
foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst $macros {
        set m [$inst getBBox]
        if {[$r xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$r xMax] && [$r yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$r yMax]} {
            fail "row [$row getName] comes within 1 um of [$inst getName]"
        }
    }
}
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        incr channels
    }
}
if {$channels != 6} {
    fail "$channels macro channels are reserved for hold buffers, expected 6"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net: $message"
    }
}

# outline and utilization
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::env(ASPECT)) > 0.05 * $::env(ASPECT)} {
    fail [format "outline is %.2f to 1" $aspect]
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "outline %.2f x %.2f um, utilization %.1f%%" [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}] $utilization]
if {$utilization > $::env(UTILIZATION) + 10} {
    fail [format "utilization %.1f%% is far above the %s%% start" $utilization $::env(UTILIZATION)]
}

# pin sides
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc check_side {patterns side from to} {
    set die [[ord::get_db_block] getDieArea]
    foreach name [ports_matching $patterns] {
        lassign [pin_box $name] x0 y0 x1 y1
        set on [dict get {north {$y1 == [$die yMax]} south {$y0 == [$die yMin]} west {$x0 == [$die xMin]}} $side]
        if {![expr $on]} {
            fail "$name is not on the $side edge"
        } elseif {$side ne "west" && (($x0 + $x1) / 2 < $from || ($x0 + $x1) / 2 > $to)} {
            fail "$name lies outside its stretch of the $side edge"
        }
    }
}
set width [$die dx]
set bank0 [list [[lindex [macros_of u_bank0] 0] getBBox] [[lindex [macros_of u_bank0] end] getBBox]]
set bank1 [list [[lindex [macros_of u_bank1] 0] getBBox] [[lindex [macros_of u_bank1] end] getBBox]]
check_side {core_req0_* core_refuse0_*} north [[lindex $bank0 0] xMin] [[lindex $bank0 1] xMax]
check_side {core_req1_* core_refuse1_*} north [[lindex $bank1 0] xMin] [[lindex $bank1 1] xMax]
check_side {core_cmd_* core_note_* core_fill_*} north [[lindex $bank0 1] xMax] [[lindex $bank1 0] xMin]
check_side {snp0_*} south [expr {$width / 4}] [expr {$width / 2}]
check_side {snp1_*} south [expr {$width / 2}] [expr {3 * $width / 4}]
check_side {l2_*} south 0 [expr {$width / 4}]
check_side {ahb_* clk_* rst_* scan_* strap_core_id*} west 0 0

# routing layers
set top [$tech findLayer M7]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
                fail "[$bterm getName] has a pin above M7"
            }
        }
    }
}
if {[$block getMaxRoutingLayer] != [$top getRoutingLevel]} {
    fail "signal routing reaches layer [$block getMaxRoutingLayer], not M7"
}

# scan chains
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[in_synchronizer [$inst getName]]} {
            fail "chain $chain passes synchronizer flop [$inst getName]"
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
set mesh_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::max {*}$mesh_lengths] - [tcl::mathfunc::min {*}$mesh_lengths] > 1} {
    fail "mesh chains are not balanced: $mesh_lengths"
}
puts "scan chains: $lengths"
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}

if {$failures} {
    error "$failures faults in the placed design"
}
puts "placed design: all checks pass"
