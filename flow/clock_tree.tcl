source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_constraints
set_dont_use $dont_use_cells

# The kit's estimate for clock wires is far above the upper layers that carry the tree.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($unit)}]
set core_width [expr {[$core dx] / double($unit)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]

set trunk_buffer $::env(CTS_TRUNK_BUFFER)
set gate_buffer $::env(CTS_GATE_BUFFER)
set macro_buffer $::env(CTS_MACRO_BUFFER)

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc add_clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x * $::unit - $width / 2.0)}] [expr {round($y * $::unit)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# clock pins by their Liberty, or the one input of a buffer or inverter
proc clock_inputs_of {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    set clocks [lmap pin $inputs { expr {[get_property $pin is_clock] ? $pin : [continue]} }]
    expr {[llength $clocks] ? $clocks : $inputs}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# macro read clocks
# They leave the root net before the tree is built and come back afterwards on leaf buffers of the register tree, so that the tree builder makes no macro tree of its own.
set root_net [[$block findBTerm clk_mesh] getNet]
set read_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach pin [clock_inputs_of [$inst getName]] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {[$iterm getNet] eq $root_net} {
            $iterm disconnect
            lappend read_clocks $iterm
        }
    }
}

# clock gate outputs
# An ICGx1 meets the clock slew limit only into a few fF, so each gate drives one buffer beside it. A macro write clock ends there, on a leaf buffer of its own, and every other gated net goes to the tree builder. Each gate first moves to the centre of its loads, so that its buffer's wire into the subtree stays short.
set gated_nets {}
set write_clocks 0
foreach gate [get_cells -hierarchical -filter "is_clock_gate==1"] {
    set output [get_pins -of_objects $gate -filter "direction==output"]
    set net [get_nets -of_objects $output]
    set inst [$block findInst [get_full_name $gate]]
    set xs {}
    set ys {}
    foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round([mean $xs] * $unit - $width / 2.0)}] [expr {round([mean $ys] * $unit)}]
    }
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $gate_buffer \
        -location [box_centre [$inst getBBox]] -buffer_name clock_gate_buffer -net_name clock_gated]
    set buffered [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    set macro_loads 0
    foreach iterm [$buffered getITerms] {
        incr macro_loads [[$iterm getInst] isBlock]
    }
    if {$macro_loads} {
        incr write_clocks
    } else {
        lappend gated_nets [$buffered getName]
    }
}
puts "clock gates: [llength $gated_nets] gated nets, $write_clocks macro write clocks; [llength $read_clocks] macro read clocks off the root"

# trunk
# The clock enters at the west edge and runs along the centre line to the middle of the strip. From there a balanced binary tree of equal wires reaches taps spread evenly over the width, each feeding the sinks of its own stretch. Repeaters split every wire longer than the trunk's reach.
set root [insert_buffer -net [$root_net getName] -buffer_cell $trunk_buffer \
    -location [list [expr {$core_x + 2.0}] $centre_y] -buffer_name clock_root -net_name clock_root]
set sinks_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
set trunk_nets [list $sinks_net]

set middle [expr {$core_x + $core_width / 2.0}]
set repeaters [expr {int(ceil(($middle - $core_x - 2.0) / $::env(CTS_TRUNK_REACH)))}]
set feed $sinks_net
for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$core_x + 2.0 + ($middle - $core_x - 2.0) * $index / $repeaters}]
    set feed [add_clock_buffer clock_trunk_$index $trunk_buffer $x $centre_y $feed]
    lappend trunk_nets $feed
}

set tap_target $::env(CTS_TAP_PITCH)
set levels [expr {max(1, round(log($core_width / $tap_target) / log(2)))}]
set taps [expr {1 << $levels}]
set tap_pitch [expr {$core_width / $taps}]
set level_nets [list $feed]
for {set level 1} {$level <= $levels} {incr level} {
    set count [expr {1 << $level}]
    set span [expr {$core_width / $count}]
    set next {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$core_x + ($index + 0.5) * $span}]
        set parent [lindex $level_nets [expr {$index / 2}]]
        set parent_x [expr {$core_x + ($index / 2 + 0.5) * $span * 2}]
        set steps [expr {int(ceil(abs($x - $parent_x) / $::env(CTS_TRUNK_REACH)))}]
        for {set step 1} {$step < $steps} {incr step} {
            set step_x [expr {$parent_x + ($x - $parent_x) * $step / $steps}]
            set parent [add_clock_buffer clock_branch_${level}_${index}_$step $trunk_buffer $step_x $centre_y $parent]
            lappend trunk_nets $parent
        }
        set name [expr {$level == $levels ? "clock_tap_$index" : "clock_branch_${level}_$index"}]
        lappend next [add_clock_buffer $name $trunk_buffer $x $centre_y $parent]
    }
    lappend trunk_nets {*}$next
    set level_nets $next
}
set tap_nets $level_nets
set tap_names [lmap net $tap_nets { $net getName }]
puts [format "clock trunk: %d repeaters, %d levels, %d taps %.1f um apart" $repeaters $levels $taps $tap_pitch]

# sinks to the tap of their stretch
set trunk_insts [lmap net $trunk_nets { driver_of $net }]
foreach iterm [$sinks_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $trunk_insts} continue
    lassign [box_centre [$inst getBBox]] x y
    set index [expr {min($taps - 1, max(0, int(($x - $core_x) / $tap_pitch)))}]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $index]
}
foreach net $tap_nets {
    puts "[$net getName]: [expr {[llength [$net getITerms]] - 1}] sinks"
}

global_connect
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
}
keep_on_layers $::env(CTS_TRUNK_LAYERS) [lmap net $trunk_nets { $net getName }]

# tree below the taps
# Gated subtrees come first, so that each tap's tree sees the delay behind its gates and balances it.
set cts_options [list -buf_list $::env(CTS_BUFFERS) {*}[tree_slew_limit $::env(CTS_MAX_SLEW)] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)]
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_options
set fabric_net [[$block findBTerm clk_fabric] getNet]
clock_tree_synthesis -clk_nets [concat $tap_names [list [$fabric_net getName]]] {*}$cts_options \
    {*}[tree_skew_limit $::env(CTS_MAX_SKEW)]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tap of every clock net
# Each net of the tree is traced up through buffers and gates to the tap buffer that feeds it.
set tap_insts [lmap name $tap_names { string range $name 0 end-4 }]
set tap_of {}
proc tap_of_net {net} {
    set name [$net getName]
    if {[dict exists $::tap_of $name]} {
        return [dict get $::tap_of $name]
    }
    set driver [driver_of $net]
    set tap ""
    if {$driver ne "" && [$driver getName] in $::tap_insts} {
        set tap [$driver getName]
    } elseif {$driver ne ""} {
        foreach pin [clock_inputs_of [$driver getName]] {
            set tap [tap_of_net [[$driver findITerm [get_property $pin lib_pin_name]] getNet]]
        }
    }
    dict set ::tap_of $name $tap
    return $tap
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock clk_mesh] {
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {[$inst isBlock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set tap [tap_of_net [$iterm getNet]]
        if {$tap ne ""} {
            dict lappend arrivals $tap [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# macro read clocks on the register tree
# Each hangs through a leaf buffer of its own on the net above the nearest free-running register that brings the macro closest to the mean arrival of its tap's registers. The search climbs through buffers only, never through a clock gate.
proc gated_net {net} {
    set name [$net getName]
    if {[dict exists $::gated_of $name]} {
        return [dict get $::gated_of $name]
    }
    set driver [driver_of $net]
    set gated 0
    if {$driver ne "" && [$driver getName] ni $::tap_insts} {
        if {[get_property [get_cells [$driver getName]] is_clock_gate]} {
            set gated 1
        } else {
            set gated [gated_net [[$driver findITerm [get_property [lindex [clock_inputs_of [$driver getName]] 0] lib_pin_name]] getNet]]
        }
    }
    dict set ::gated_of $name $gated
    return $gated
}
set gated_of {}
set registers {}
foreach pin [all_registers -clock_pins -rise_clock clk_mesh] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[$inst isBlock] || [get_property [get_cells [$inst getName]] is_clock_gate]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[gated_net [$iterm getNet]]} continue
    lappend registers [list {*}[box_centre [$inst getBBox]] $iterm]
}
set tap_means {}
dict for {tap values} [register_arrivals] {
    dict set tap_means $tap [mean $values]
}
foreach iterm $read_clocks {
    lassign [box_centre [$iterm getBBox]] x y
    set best ""
    set nearest 1e9
    foreach register $registers {
        lassign $register register_x register_y register_pin
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $register_pin
        }
    }
    set name clock_macro_[string map {. _} [[$iterm getInst] getName]]
    set output [add_clock_buffer $name $macro_buffer $x $y [$best getNet]]
    $iterm connect $output
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set chosen [$best getNet]
    set error 1e9
    set net $chosen
    while {1} {
        set buffer_input [[$block findInst $name] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set gap [expr {abs([get_property $pin arrival_max_rise] - [dict get $tap_means [tap_of_net $net]])}]
        if {$gap < $error} {
            set error $gap
            set chosen $net
        }
        set driver [driver_of $net]
        if {$driver eq "" || [$driver getName] in $tap_insts} break
        set net [[$driver findITerm [get_property [lindex [clock_inputs_of [$driver getName]] 0] lib_pin_name]] getNet]
    }
    set buffer_input [[$block findInst $name] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $chosen
}
global_connect
detailed_placement
estimate_parasitics -placement

# clock slew
# The tree builder holds the slew at register pins but not at gates and buffers inside the tree, so the driver of every clock net with a pin over the aim is sized up, round by round.
set sizes $::env(CTS_SIZES)
proc clock_slews {} {
    set slews {}
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
            lappend slews [list [get_property $pin slew_max] $pin]
        }
    }
    lsort -real -decreasing -index 0 $slews
}
for {set round 0} {$round < 6} {incr round} {
    set drivers {}
    foreach entry [clock_slews] {
        lassign $entry slew pin
        if {$slew <= $::env(CTS_SLEW_AIM)} break
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] == 1} {
            dict set drivers [get_full_name [get_property $driver instance]] 1
        }
    }
    set resized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
        set index [lsearch -exact $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        $inst swapMaster [$db findMaster [lindex $sizes $index+1]$suffix]
        incr resized
    }
    puts "clock slew round $round: $resized drivers sized up"
    if {!$resized} break
    detailed_placement
    estimate_parasitics -placement
}

# tap balance
# The taps feed stretches of unequal depth, so each tap whose registers arrive early gets delay buffers ahead of its subtree until its mean arrival is within half a step of the latest tap's. A tap's step is what its last buffer added.
set chain_end {}
foreach tap $tap_insts {
    dict set chain_end $tap $tap
}
set target ""
set steps {}
set padded {}
for {set round 0} {$round < 16} {incr round} {
    set means {}
    dict for {tap values} [register_arrivals] {
        dict set means $tap [mean $values]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    dict for {tap before} $padded {
        dict set steps $tap [expr {[dict get $means $tap] - $before}]
    }
    set padded {}
    foreach tap $tap_insts {
        set deficit [expr {$target - [dict get $means $tap]}]
        set step [expr {[dict exists $steps $tap] ? [dict get $steps $tap] : 20.0}]
        if {$deficit < $step / 2.0} continue
        set tap_inst [$block findInst $tap]
        set net [[[$block findInst [dict get $chain_end $tap]] findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        lassign [box_centre [$tap_inst getBBox]] x y
        set padded_net [add_clock_buffer clock_pad_${round}_$tap $trunk_buffer $x $y $net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $padded_net
        }
        set_dont_touch [get_cells clock_pad_${round}_$tap]
        dict set chain_end $tap clock_pad_${round}_$tap
        dict set padded $tap [dict get $means $tap]
    }
    if {![dict size $padded]} break
    detailed_placement
    estimate_parasitics -placement
}
dict for {tap values} [register_arrivals] {
    puts [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f" $tap [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}

foreach iterm $read_clocks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "%s: arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

source [file join [file dirname [info script]] scan_order.tcl]
detailed_placement

lassign [lindex [clock_slews] 0] worst worst_pin
set over [llength [lmap entry [clock_slews] { expr {[lindex $entry 0] > $::env(CTS_SLEW_LIMIT) ? 1 : [continue]} }]]
puts [format "clock slew at the slow corner: worst %.1f ps at %s, %d pins over %s ps" $worst [get_full_name $worst_pin] $over $::env(CTS_SLEW_LIMIT)]

global_connect
check_placement
report_clock_skew -digits 1

write_db $::env(OUT)
