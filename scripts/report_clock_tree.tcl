source [file join [file dirname [info script]] check_common.tcl]

foreach name {DEF SDC SPEF} {
    require_env $name
}
require_env CORNER value
require_env MODE value
require_env OUT_DIR output
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $::env(CORNER)]} {
    puts "FAIL: corner $::env(CORNER) is not one of [dict keys $corners]"
    exit 1
}
set mode $::env(MODE)
set corner $::env(CORNER)

read_kit_lefs
read_def $::env(DEF)
read_kit_libraries [dict get $corners $corner]
foreach sdc $::env(SDC) {
    read_sdc $sdc
}

# The tree is measured without derates, so that corners and releases compare on the cells and wires alone.
unset_timing_derate
set_propagated_clock [all_clocks]

# The kit's clock gate has no rising output arrival in the STA while its test enable is held high, as in scan shift, so scan_en is left free. No cell of the tree depends on it.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
}
read_spef $::env(SPEF)
sta::find_timing
report "clock tree of %s at %s corner, %s mode with scan_en free, parasitics %s, no derates, late rising arrival" \
    $::env(DEF) $corner $mode $::env(SPEF)

set limits {}
foreach name {MAX_MEAN_ARRIVAL_PS MAX_SPREAD_PS MAX_GATE_TO_REGISTER_PS MAX_TREE_BUFFERS} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        dict set limits $name $::env($name)
        report "limit %s %s" $name $::env($name)
    }
}

proc over_limit {name value} {
    expr {[dict exists $::limits $name] && $value > [dict get $::limits $name]}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# count, mean, min and max
proc summary {values} {
    if {![llength $values]} {
        return {0 0 0 0}
    }
    list [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set figures {}
proc figure {name value} {
    lappend ::figures [list $name $value]
}

# cell kinds
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set gates {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate==1"] {
    dict set gates [get_full_name $cell] 1
}
set master_kinds {}

proc kind_of {inst} {
    set name [plain_name [$inst getName]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[physical_only $master]} {
        return physical
    }
    if {[dict exists $::gates $name]} {
        return gate
    }
    if {[dict exists $::registers $name]} {
        return register
    }
    set master_name [$master getName]
    if {![dict exists $::master_kinds $master_name]} {
        set kind logic
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set kind buffer
        }
        dict set ::master_kinds $master_name $kind
    }
    dict get $::master_kinds $master_name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Names mark the pads, the macro leaves and the trunk down to its taps. Every other buffer below a clock gate is gated.
proc tree_class {name clock above tapped} {
    if {[string match clock_pad_* $name]} {
        return pad
    }
    if {[string match clock_macro_* $name]} {
        return macro_leaf
    }
    if {[llength $above]} {
        return gated_subtree
    }
    if {!$tapped && [regexp {^clock_(root|trunk_|branch_|tap_)} $name]} {
        return trunk
    }
    if {$clock eq "clk_fabric"} {
        return fabric_tree
    }
    return ungated_subtree
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "no arrival at %s" [plain_name $pin]
        return 0.0
    }
    return $value
}

# clock network
# Each clock port is followed through buffers, inverters and clock gates down to the clock pins of registers and macros.
set tree {}
set register_pins {}
set macro_pins {}
set gate_pins {}
set visited {}
foreach clock {clk_mesh clk_fabric} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port %s" $clock
        continue
    }
    set stack [list [list [$bterm getNet] {} 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net above tapped
        set stack [lrange $stack 0 end-1]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain_name [$inst getName]]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set kind [kind_of $inst]
            if {$kind in {gate register} && ![$iterm isClocked]} {
                set kind logic
            }
            switch $kind {
                buffer {
                    dict set tree $name [tree_class $name $clock $above $tapped]
                    set next [output_net $inst]
                    if {$next ne "NULL"} {
                        lappend stack [list $next $above [expr {$tapped || [string match clock_tap_* $name]}]]
                    }
                }
                gate {
                    dict set gate_pins $name $pin
                    set next [output_net $inst]
                    if {$next ne "NULL"} {
                        lappend stack [list $next [linsert $above end $name] $tapped]
                    }
                }
                register {
                    dict set register_pins $name [list $clock $pin $above]
                }
                macro {
                    lappend macro_pins [list $pin $above [arrival $pin]]
                }
                default {
                    fail "%s reaches %s (%s), which is no buffer, inverter, clock gate or clock pin" \
                        $clock [plain_name $pin] [[$inst getMaster] getName]
                }
            }
        }
    }
}

# register arrival
set arrivals {}
set clock_arrivals {clk_mesh {} clk_fabric {}}
dict for {name entry} $register_pins {
    lassign $entry clock pin
    set time [arrival $pin]
    dict set arrivals $name $time
    dict lappend clock_arrivals $clock $time
}
set clock_means {}
set clock_spreads {}
foreach clock {clk_mesh clk_fabric} {
    lassign [summary [dict get $clock_arrivals $clock]] count average lowest highest
    if {!$count} {
        fail "no register on %s" $clock
        finish
    }
    dict set clock_means $clock $average
    set spread [expr {$highest - $lowest}]
    dict set clock_spreads $clock $spread
    report "%s: %d registers, arrival mean %.1f ps, min %.1f, max %.1f, spread %.1f" \
        $clock $count $average $lowest $highest $spread
    figure ${clock}_registers $count
    figure ${clock}_mean_ps $average
    figure ${clock}_min_ps $lowest
    figure ${clock}_max_ps $highest
    figure ${clock}_spread_ps $spread
}
set mesh_mean [dict get $clock_means clk_mesh]
set mesh_spread [dict get $clock_spreads clk_mesh]
if {[over_limit MAX_MEAN_ARRIVAL_PS $mesh_mean]} {
    fail "clk_mesh mean register arrival %.1f ps is over %s ps" $mesh_mean [dict get $limits MAX_MEAN_ARRIVAL_PS]
}
if {[over_limit MAX_SPREAD_PS $mesh_spread]} {
    fail "clk_mesh register arrival spread %.1f ps is over %s ps" $mesh_spread [dict get $limits MAX_SPREAD_PS]
}

# macro clocks
set macro_arrivals {}
foreach entry $macro_pins {
    lassign $entry pin above time
    dict lappend macro_arrivals [lindex [split $pin /] end] $time
}
if {![dict size $macro_arrivals]} {
    fail "no macro clock pin on the tree"
}
foreach pin_name [lsort [dict keys $macro_arrivals]] {
    lassign [summary [dict get $macro_arrivals $pin_name]] count average lowest highest
    report "macro %s: %d pins, arrival mean %.1f ps, min %.1f, max %.1f, offset from the register mean %.1f to %.1f" \
        $pin_name $count $average $lowest $highest [expr {$lowest - $mesh_mean}] [expr {$highest - $mesh_mean}]
    figure macro_${pin_name}_mean_ps $average
    figure macro_${pin_name}_min_ps $lowest
    figure macro_${pin_name}_max_ps $highest
}

# clock gates against the registers below them
# A gate that clocks no register, such as a macro write clock, is taken against its macro pins.
set below {}
dict for {name entry} $register_pins {
    foreach gate [lindex $entry 2] {
        dict lappend below $gate [dict get $arrivals $name]
    }
}
set macro_below {}
foreach entry $macro_pins {
    lassign $entry pin above time
    foreach gate $above {
        dict lappend macro_below $gate $time
    }
}
set gaps {}
set file [open [file join $::env(OUT_DIR) gates_${mode}_$corner.tsv] w]
puts $file "gate\tclock_pin_ps\tsinks\tsink_mean_ps\tgap_ps"
foreach gate [lsort -dictionary [dict keys $gates]] {
    if {![dict exists $gate_pins $gate]} {
        fail "clock gate %s is off the clock tree" $gate
        continue
    }
    if {[dict exists $below $gate]} {
        set sinks [dict get $below $gate]
    } elseif {[dict exists $macro_below $gate]} {
        set sinks [dict get $macro_below $gate]
    } else {
        fail "clock gate %s clocks nothing" $gate
        continue
    }
    set input [arrival [dict get $gate_pins $gate]]
    set gap [expr {[mean $sinks] - $input}]
    lappend gaps [list $gap $gate [llength $sinks]]
    puts $file [format "%s\t%.1f\t%d\t%.1f\t%.1f" $gate $input [llength $sinks] [mean $sinks] $gap]
}
close $file
if {![llength $gaps]} {
    fail "no clock gate measured"
    finish
}
set gaps [lsort -real -decreasing -index 0 $gaps]
lassign [summary [lmap entry $gaps { lindex $entry 0 }]] count average lowest highest
report "clock gates: %d, gate to register gap mean %.1f ps, min %.1f, max %.1f" $count $average $lowest $highest
figure gates $count
figure gate_gap_mean_ps $average
figure gate_gap_min_ps $lowest
figure gate_gap_max_ps $highest
set bins {}
foreach entry $gaps {
    dict incr bins [expr {int(floor([lindex $entry 0] / 50.0)) * 50}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    report "  gap %4d to %4d ps: %d gates" $bin [expr {$bin + 50}] [dict get $bins $bin]
}
foreach entry [lrange $gaps 0 4] {
    report "  gap %.1f ps at %s, %d sinks" {*}$entry
}
if {[dict exists $limits MAX_GATE_TO_REGISTER_PS]} {
    set over [lmap entry $gaps { expr {[over_limit MAX_GATE_TO_REGISTER_PS [lindex $entry 0]] ? $entry : [continue]} }]
    foreach entry [lrange $over 0 9] {
        fail "gate to register gap %.1f ps at %s is over %s ps" [lindex $entry 0] [lindex $entry 1] \
            [dict get $limits MAX_GATE_TO_REGISTER_PS]
    }
    if {[llength $over]} {
        fail "%d of %d clock gates over %s ps" [llength $over] [llength $gaps] [dict get $limits MAX_GATE_TO_REGISTER_PS]
    }
}

# port registers against the mean of their clock
foreach {group pattern} {snoop snp* core core_* l2 l2_* ahb ahb_*} {
    set inputs [get_ports -quiet $pattern -filter "direction==input"]
    set outputs [get_ports -quiet $pattern -filter "direction==output"]
    set found {input {} output {}}
    if {[llength $inputs]} {
        dict set found input [get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        dict set found output [get_fanin -to $outputs -startpoints_only -only_cells]
    }
    foreach side {input output} {
        set offsets {}
        foreach cell [dict get $found $side] {
            set name [get_full_name $cell]
            if {![dict exists $register_pins $name]} continue
            set clock [lindex [dict get $register_pins $name] 0]
            lappend offsets [expr {[dict get $arrivals $name] - [dict get $clock_means $clock]}]
        }
        lassign [summary $offsets] count average lowest highest
        if {!$count} {
            fail "no register on the %s ports %s" $side $pattern
            continue
        }
        report "%s %s registers: %d, offset from the mean %.1f to %.1f ps" $pattern $side $count $lowest $highest
        figure port_${group}_${side}_registers $count
        figure port_${group}_${side}_min_ps $lowest
        figure port_${group}_${side}_max_ps $highest
    }
}

# instance classes
set classes {}
set file [open [file join $::env(OUT_DIR) classes.tsv] w]
puts $file "instance\tclass"
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[dict exists $tree $name]} {
        set class [dict get $tree $name]
    } else {
        set class [kind_of $inst]
        if {$class eq "gate"} {
            set class clock_gate
        } elseif {$class eq "buffer" && [regexp {^hold[0-9]+$} $name]} {
            set class hold
        } elseif {$class eq "buffer"} {
            set class logic
        }
    }
    dict incr classes $class
    puts $file "$name\t$class"
}
close $file

set tree_total 0
foreach class {trunk pad macro_leaf gated_subtree ungated_subtree fabric_tree} {
    set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    incr tree_total $count
    report "tree %-16s %6d" $class $count
    figure tree_$class $count
}
report "tree buffers %6d" $tree_total
figure tree_buffers $tree_total
foreach class {clock_gate register macro hold logic physical} {
    set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    report "%-21s %6d" $class $count
    figure $class $count
}
foreach class {trunk ungated_subtree clock_gate register macro logic} {
    if {![dict exists $classes $class]} {
        fail "no instance of class %s" $class
    }
}
if {[over_limit MAX_TREE_BUFFERS $tree_total]} {
    fail "%d tree buffers, over %s" $tree_total [dict get $limits MAX_TREE_BUFFERS]
}

set file [open [file join $::env(OUT_DIR) figures_${mode}_$corner.tsv] w]
foreach entry $figures {
    puts $file [format "%s\t%s\t%s\t%s" $mode $corner {*}$entry]
}
close $file

finish
