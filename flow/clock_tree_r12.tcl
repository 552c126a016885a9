source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_constraints
set_dont_use $dont_use_cells

# The kit's estimate for clock wires is far above the layers that carry them. Below the taps they take the signal layers, which the balance must see.
set_wire_rc -clock -layer $::env(CTS_ESTIMATE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($unit)}]
set core_width [expr {[$core dx] / double($unit)}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $unit}]

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc place_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x * $::unit - $width / 2.0)}] [expr {round($y * $::unit)}]
    $inst setPlacementStatus PLACED
}

# a legal site in the row at y, nearest x, clear of fixed cells, where the cell stays while others are legalized around it
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc place_firm {inst x y} {
    set width [[$inst getMaster] getWidth]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y * $::unit < [$box yMin] || $y * $::unit >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + round(($x * $::unit - $width / 2.0 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            set clear [expr {$left >= [$box xMin] && $left + $width <= [$box xMax]}]
            foreach other $::fixed_boxes {
                if {!$clear} break
                lassign $other x0 y0 x1 y1
                if {$x1 > $left && $x0 < $left + $width && $y1 > [$box yMin] && $y0 < [$box yMax]} {
                    set clear 0
                }
            }
            if {$clear} {
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                lappend ::fixed_boxes [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
                return
            }
        }
    }
    error "no free site near $x $y for [$inst getName]"
}

proc add_clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {[string match clock_branch_* $name] && ![regexp {^clock_branch_[0-9]+$} $name] || [regexp {^clock_(root|trunk|tap)} $name]} {
        place_firm $inst $x $y
    } else {
        place_at $inst $x $y
    }
    set output [odb::dbNet_create $::block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# clock pins by their Liberty, or the one input of a buffer or inverter
proc clock_inputs_of {name} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
    set clocks [lmap pin $inputs { expr {[get_property $pin is_clock] ? $pin : [continue]} }]
    expr {[llength $clocks] ? $clocks : $inputs}
}

proc clock_iterm {inst} {
    $inst findITerm [get_property [lindex [clock_inputs_of [$inst getName]] 0] lib_pin_name]
}

# groups of at most size items {x y payload} and at most reach um across, split at the median across the longer side
proc bisect {items size reach} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $reach)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    # an odd number of full groups splits at a group's edge, so that groups come out full
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set half [expr {[llength $items] / 2}]
    if {$groups % 2} {
        set half [expr {min([llength $items] - 1, int(ceil($groups / 2.0)) * $size)}]
    }
    concat [bisect [lrange $sorted 0 $half-1] $size $reach] [bisect [lrange $sorted $half end] $size $reach]
}

proc centre_of {items} {
    list [mean [lmap item $items { lindex $item 0 }]] [mean [lmap item $items { lindex $item 1 }]]
}

proc iterm_location {iterm} {
    box_centre [[$iterm getInst] getBBox]
}

set root_net [[$block findBTerm clk_mesh] getNet]

# macro read clocks
# They leave the root net and come back on leaf buffers of their own, so that each is one leaf among the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach pin [clock_inputs_of [$inst getName]] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {[$iterm getNet] eq $root_net} {
            $iterm disconnect
            lappend macro_clocks $iterm
        }
    }
}

# clock gates, cloned by flop group
# Each gate's flops are split into groups of at most CTS_GATE_GROUP, and each group gets a gate of its own at its centre, with the same clock, enable and test inputs. A macro write clock keeps its one gate, placed beside the macro's clock pin, and a large one, since the pin alone is 25 fF.
set gate_master [$db findMaster $::env(CTS_GATE_CELL)]
set gates {}
set read_gates {}
set read_leaves {}
set read_pins {}
set clones 0
foreach gate [get_cells -hierarchical -filter "is_clock_gate==1"] {
    set inst [$block findInst [get_full_name $gate]]
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set gated [$output getNet]
    set flops {}
    set macro_pins {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] isBlock]} {
            lappend macro_pins $iterm
        } else {
            lappend flops [list {*}[iterm_location $iterm] $iterm]
        }
    }
    $inst swapMaster $gate_master
    # A read gate stands where a branch buffer would, fed by its tap, with a leaf of its own beside the macro, so
    # that the macro's read clock keeps the registers' depth. Its pin is 25 fF, too much for the gate alone.
    if {[llength $macro_pins] == 1 && [info exists ::env(CTS_READ_GATE_CELL)]
        && [[[lindex $macro_pins 0] getMTerm] getName] eq $::env(CTS_READ_CLOCK_PIN)} {
        set pin [lindex $macro_pins 0]
        $inst swapMaster [$db findMaster $::env(CTS_READ_GATE_CELL)]
        place_at $inst {*}[iterm_location $pin]
        $pin disconnect
        set name clock_macro_[string map {. _} [[$pin getInst] getName]]
        $pin connect [add_clock_buffer $name $::env(CTS_MACRO_BUFFER) {*}[iterm_location $pin] $gated]
        lappend read_gates $inst
        lappend read_leaves [$block findInst $name]
        lappend read_pins $pin
        continue
    }
    if {[llength $macro_pins]} {
        $inst swapMaster [$db findMaster $::env(CTS_WRITE_GATE_CELL)]
        place_at $inst {*}[iterm_location [lindex $macro_pins 0]]
        lappend gates $inst
        continue
    }
    set groups [bisect $flops $::env(CTS_GATE_GROUP) $::env(CTS_GATE_REACH)]
    place_at $inst {*}[centre_of [lindex $groups 0]]
    lappend gates $inst
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master [$inst getName]_clone$index]
        place_at $clone {*}[centre_of $group]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block [$gated getName]_clone$index]
        $net setSigType CLOCK
        [$clone findITerm [[$output getMTerm] getName]] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend gates $clone
        incr clones
    }
}
puts "clock gates: [llength $gates] after cloning, $clones clones, [llength $macro_clocks] macro read clocks"
if {[llength $read_gates]} {
    puts "read gates: [llength $read_gates], each with a leaf beside its macro"
}

# port registers
# A free-running flop whose data comes straight from an input port outside CTS_PORT_EXCLUDE, through buffers or inverters alone, gets leaf buffers of its own, which the balance below holds CTS_PORT_OFFSET ps ahead of the mean, so that it needs less hold delay behind the port's zero minimum delay.
set port_registers {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getSigType] eq "CLOCK"} continue
    set excluded 0
    foreach pattern $::env(CTS_PORT_EXCLUDE) {
        if {[string match $pattern [$port getName]]} {
            set excluded 1
        }
    }
    if {$excluded} continue
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                dict set port_registers [$inst getName] 1
            }
        }
    }
}

# leaves
# Free-running flops are grouped as the gated ones are, and each group and each macro read clock gets a leaf buffer at its centre. Leaf buffers and gates then stand at the same depth of the tree, one stage above their flops.
set free {}
set early {}
set gate_names [lmap inst $gates { $inst getName }]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $gate_names} continue
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        lappend early [list {*}[iterm_location $iterm] $iterm]
        continue
    }
    lappend free [list {*}[iterm_location $iterm] $iterm]
}
# A port register group smaller than CTS_PORT_MIN joins the free-running flops, because a leaf with so few loads runs early even at the smallest size.
set port_minimum [expr {[info exists ::env(CTS_PORT_MIN)] ? $::env(CTS_PORT_MIN) : 1}]
set port_groups {}
foreach group [bisect $early $::env(CTS_PORT_GROUP) $::env(CTS_LEAF_REACH)] {
    if {[llength $group] < $port_minimum} {
        lappend free {*}$group
    } else {
        lappend port_groups $group
    }
}
set leaf_master $::env(CTS_LEAF_BUFFER)
set leaves {}
set index 0
set port_leaves {}
set free_groups [bisect $free $::env(CTS_LEAF_GROUP) $::env(CTS_LEAF_REACH)]
foreach group [concat $free_groups $port_groups] {
    set net [add_clock_buffer clock_leaf_$index $leaf_master {*}[centre_of $group] $root_net]
    foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    if {$index >= [llength $free_groups]} {
        dict set port_leaves clock_leaf_$index 1
        [$block findInst clock_leaf_$index] swapMaster [$db findMaster $::env(CTS_PORT_BUFFER)]
    }
    lappend leaves [$block findInst clock_leaf_$index]
    incr index
}
foreach iterm $macro_clocks {
    set name clock_macro_[string map {. _} [[$iterm getInst] getName]]
    set net [add_clock_buffer $name $::env(CTS_MACRO_BUFFER) {*}[iterm_location $iterm] $root_net]
    $iterm connect $net
    lappend leaves [$block findInst $name]
}
puts "leaf buffers: [llength $leaves], for [llength $free] free-running flops and [llength $early] port registers"


# trunk
# The clock enters at the west edge and runs along a line just north of the macro row to the middle of the strip. From there a balanced binary tree of equal wires reaches taps spread evenly over the width. Repeaters split every wire longer than the trunk's reach.
set trunk_buffer $::env(CTS_TRUNK_BUFFER)
set macro_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] { expr {[$inst isBlock] ? [[$inst getBBox] yMax] / double($unit) : [continue]} }]]
set trunk_y [expr {$macro_top + $::env(CTS_TRUNK_CLEARANCE)}]
set trunk_nets [list [add_clock_buffer clock_root $trunk_buffer [expr {$core_x + 1.0}] $trunk_y $root_net]]
set root_inst [$block findInst clock_root]

set middle [expr {$core_x + $core_width / 2.0}]
set repeaters [expr {int(ceil(($middle - $core_x - 1.0) / $::env(CTS_TRUNK_REACH)))}]
set feed [lindex $trunk_nets 0]
for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$core_x + 1.0 + ($middle - $core_x - 1.0) * $index / $repeaters}]
    set feed [add_clock_buffer clock_trunk_$index $trunk_buffer $x $trunk_y $feed]
    lappend trunk_nets $feed
}

set levels [expr {max(1, round(log($core_width / $::env(CTS_TAP_PITCH)) / log(2)))}]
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
            set parent [add_clock_buffer clock_branch_${level}_${index}_$step $trunk_buffer $step_x $trunk_y $parent]
            lappend trunk_nets $parent
        }
        set name [expr {$level == $levels ? "clock_tap_$index" : "clock_branch_${level}_$index"}]
        lappend next [add_clock_buffer $name [expr {$level == $levels ? $::env(CTS_TAP_BUFFER) : $trunk_buffer}] $x $trunk_y $parent]
    }
    lappend trunk_nets {*}$next
    set level_nets $next
}
set tap_nets $level_nets
puts [format "clock trunk: %d repeaters, %d levels, %d taps %.1f um apart" $repeaters $levels $taps $tap_pitch]

# branches
# The leaf buffers and gates of each tap's stretch are split into CTS_TAP_FANOUT groups, so that every tap drives alike, and each group gets a branch buffer at its centre.
set stretch {}
foreach iterm [lmap inst [concat $leaves $gates] { clock_iterm $inst }] {
    lassign [iterm_location $iterm] x y
    set tap [expr {min($taps - 1, max(0, int(($x - $core_x) / $tap_pitch)))}]
    dict lappend stretch $tap [list $x $y $iterm]
}
set branches {}
set index 0
foreach tap [lsort -integer [dict keys $stretch]] {
    set drivers [dict get $stretch $tap]
    set size [expr {int(ceil([llength $drivers] / double($::env(CTS_TAP_FANOUT))))}]
    set groups [bisect $drivers $size $::env(CTS_BRANCH_REACH)]
    foreach group $groups {
        set net [add_clock_buffer clock_branch_$index $::env(CTS_BRANCH_BUFFER) {*}[centre_of $group] [lindex $tap_nets $tap]]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend branches [$block findInst clock_branch_$index]
        incr index
    }
    puts "[[lindex $tap_nets $tap] getName]: [llength $groups] branches, [llength $drivers] leaf buffers and gates"
}
foreach inst $read_gates {
    lassign [iterm_location [clock_iterm $inst]] x y
    set tap [expr {min($taps - 1, max(0, int(($x - $core_x) / $tap_pitch)))}]
    [clock_iterm $inst] disconnect
    [clock_iterm $inst] connect [lindex $tap_nets $tap]
}

set tree_insts [concat [lmap net $trunk_nets { driver_of $net }] $branches $leaves $gates $read_gates $read_leaves]
global_connect
detailed_placement
keep_on_layers $::env(CTS_TRUNK_LAYERS) [lmap net $trunk_nets { $net getName }]

# fabric clock
set fabric_net [[$block findBTerm clk_fabric] getNet]
clock_tree_synthesis -clk_nets [list [$fabric_net getName]] -buf_list $::env(CTS_FABRIC_BUFFERS) \
    {*}[tree_slew_limit $::env(CTS_MAX_SLEW)] {*}[tree_skew_limit $::env(CTS_MAX_SKEW)]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# Each branch and leaf driver is sized one step at a time towards the mean arrival of the registers off the ports, and a port registers' leaf towards CTS_PORT_OFFSET ahead of it: a late one up, an early one down. The tree's depth stays the same everywhere, and no delay cell is added.
proc register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock clk_mesh] {
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {[$inst isBlock] || [get_property [get_cells [$inst getName]] is_clock_gate]} continue
        lappend pins [list $pin [$inst findITerm [get_property $pin lib_pin_name]]]
    }
    return $pins
}

proc resize {inst sizes step} {
    if {![regexp {^((?:BUF|ICG)x[0-9]+[a-zA-Z0-9]*?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
        return 0
    }
    set index [lsearch -exact $sizes $size]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
        return 0
    }
    $inst swapMaster [$::db findMaster [lindex $sizes $next]$suffix]
    return 1
}

set branch_sizes $::env(CTS_BRANCH_SIZES)
set leaf_sizes $::env(CTS_LEAF_SIZES)
set gate_sizes $::env(CTS_GATE_SIZES)
set tolerance $::env(CTS_BALANCE_TOLERANCE)
for {set round 0} {$round < 6} {incr round} {
    set below {}
    set all {}
    foreach entry [register_pins] {
        lassign $entry pin iterm
        set arrival [get_property $pin arrival_max_rise]
        set leaf [driver_of [$iterm getNet]]
        dict lappend below $leaf $arrival
        if {[dict exists $port_leaves [$leaf getName]]} continue
        dict lappend below [driver_of [[clock_iterm $leaf] getNet]] $arrival
        lappend all $arrival
    }
    set target [mean $all]
    set resized 0
    dict for {inst arrivals} $below {
        set gap [expr {[mean $arrivals] - $target}]
        if {[dict exists $port_leaves [$inst getName]]} {
            set gap [expr {$gap + $::env(CTS_PORT_OFFSET)}]
        }
        if {abs($gap) <= $tolerance} continue
        set step [expr {$gap > 0 ? 1 : -1}]
        set master [[$inst getMaster] getName]
        if {[dict exists $port_leaves [$inst getName]]} {
            incr resized [resize $inst $::env(CTS_PORT_SIZES) $step]
        } elseif {[string match clock_branch_* [$inst getName]]} {
            incr resized [resize $inst $branch_sizes $step]
        } elseif {[string match ICG* $master]} {
            incr resized [resize $inst $gate_sizes $step]
        } else {
            incr resized [resize $inst $leaf_sizes $step]
        }
    }
    puts [format "balance round %d: mean %.1f ps, spread %.1f ps, %d drivers resized" $round $target \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $resized]
    if {!$resized} break
    detailed_placement
    estimate_parasitics -placement
}


# clock slew
# The driver of every clock net with a pin over the aim is sized up, round by round.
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
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        if {![regexp {^((?:BUF|ICG)x[0-9]+[a-zA-Z0-9]*?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
        set index [lsearch -exact $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        set next [lindex $sizes $index+1]
        if {[string range $next 0 2] ne [string range $size 0 2]} continue
        $inst swapMaster [$db findMaster $next$suffix]
        incr resized
    }
    puts "clock slew round $round: $resized drivers sized up"
    if {!$resized} break
    detailed_placement
    estimate_parasitics -placement
}

# arrival by stage
# Each stage's mean arrival at the slow corner, to set beside the plan.
proc stage_report {label insts} {
    set arrivals {}
    foreach inst $insts {
        set pin [get_pins [$inst getName]/[[[clock_iterm $inst] getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts [format "%-8s %4d cells, clock input arrival %.1f to %.1f ps, mean %.1f" $label [llength $insts] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
}
stage_report root [list $root_inst]
stage_report taps [lmap net $tap_nets { driver_of $net }]
stage_report branches $branches
stage_report leaves $leaves
stage_report gates $gates
if {[llength $read_gates]} {
    stage_report "read gates" $read_gates
    stage_report "read leaves" $read_leaves
}

set registers {}
set ported {}
foreach entry [register_pins] {
    lassign $entry pin iterm
    lappend registers [get_property $pin arrival_max_rise]
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        lappend ported [get_property $pin arrival_max_rise]
    }
}
set register_mean [mean $registers]
puts [format "registers: %d, arrival %.1f to %.1f ps, mean %.1f" [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean]
puts [format "port registers: %d, offset from the mean %.1f to %.1f ps" [llength $ported] \
    [expr {[tcl::mathfunc::min {*}$ported] - $register_mean}] [expr {[tcl::mathfunc::max {*}$ported] - $register_mean}]]
foreach iterm [concat $macro_clocks $read_pins] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "%s: arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

foreach inst $tree_insts {
    set_dont_touch [get_cells [$inst getName]]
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
