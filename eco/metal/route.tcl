source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start_cells [cell_snapshot]
set start_wires [wire_signatures]
set touched [read_touched $::env(TOUCHED)]
set summary [open $::env(SUMMARY) w]

route_layers

# The router writes no report when it leaves no overflow, so an old one is removed first.
clear_congestion_markers
file delete $::env(CONGESTION)

# old wiring of the touched nets, routed again in the tracks that the other wires leave free
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $::env(CONGESTION)
band_overflow

set unguided {}
foreach net $touched {
    if {[pin_count $net] > 1 && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "no global route for the touched nets $unguided"
}

# The router can stop on a pin without access (DRT-1231) on a net that was not touched. That net's wires are then destroyed as well, and the route is run again.
set_thread_count $::env(ROUTE_THREADS)
set rerouted [lmap net $touched { $net getName }]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(VIOLATIONS) -verbose 1} message]} break
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
        error "detailed route failed: $message"
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
        set net [find_named Net $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
            set inst [find_named Inst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                set net [[$inst findITerm $pin_name] getNet]
            }
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend stuck $net
        }
    }
    if {![llength $stuck]} {
        error "detailed route stopped with DRT-1231 on no net that could be found: $message"
    }
    puts "DRT-1231 on [lmap net $stuck { $net getName }], whose wires are routed again"
    global_route -start_incremental
    foreach net $stuck {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
    }
    global_route -end_incremental -allow_congestion
}
set_thread_count $::env(THREADS)

# The kit has no antenna rules, so this stays a check, and no diode is added.
check_antennas -verbose
require_same_cells $start_cells "after routing"

# rule check of the whole layout, since the router reports only the areas that it worked on
drt::check_drc -output_file $::env(DRC)
set violations 0
foreach path [list $::env(VIOLATIONS) $::env(DRC)] {
    set report [open $path]
    set violations [expr {max($violations, [regexp -all {violation type} [read $report]])}]
    close $report
}
set unrouted {}
foreach net $touched {
    if {[pin_count $net] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# wire length of the touched nets, and of the nets that the router moved to make way
set end_wires [wire_signatures]
set touched_before 0.0
set touched_after 0.0
foreach name $rerouted {
    if {[dict exists $start_wires $name]} {
        set touched_before [expr {$touched_before + [lindex [dict get $start_wires $name] 0]}]
    }
    if {[dict exists $end_wires $name]} {
        set touched_after [expr {$touched_after + [lindex [dict get $end_wires $name] 0]}]
    }
}
set moved {}
set moved_change 0.0
set total_before 0.0
set total_after 0.0
dict for {name wire} $start_wires {
    set total_before [expr {$total_before + [lindex $wire 0]}]
    if {$name ni $rerouted && ![dict exists $end_wires $name]} {
        lappend unrouted $name
    }
}
dict for {name wire} $end_wires {
    set total_after [expr {$total_after + [lindex $wire 0]}]
    if {$name ni $rerouted && (![dict exists $start_wires $name] || [dict get $start_wires $name] ne $wire)} {
        lappend moved $name
        set was [expr {[dict exists $start_wires $name] ? [lindex [dict get $start_wires $name] 0] : 0.0}]
        set moved_change [expr {$moved_change + [lindex $wire 0] - $was}]
    }
}

puts $summary "nets rerouted: [llength $rerouted] ([llength $touched] touched): [lsort -dictionary $rerouted]"
puts $summary [format "wire length of the rerouted nets: %.1f um before, %.1f um after, %+.1f um" \
    $touched_before $touched_after [expr {$touched_after - $touched_before}]]
puts $summary [format "other nets whose wires the router moved: %d, %+.1f um" [llength $moved] $moved_change]
puts $summary [format "wire length of the layout: %.1f um before, %.1f um after, %+.1f um" \
    $total_before $total_after [expr {$total_after - $total_before}]]
puts $summary "routing violations: $violations, in $::env(VIOLATIONS) and $::env(DRC)"
puts $summary "cells: [llength [$block getInsts]], unchanged"
if {[llength $moved]} {
    puts "nets moved by the router: [lrange [lsort -dictionary $moved] 0 49]"
}

if {$violations || [llength $unrouted]} {
    close $summary
    error "$violations routing violations, nets without wires: $unrouted"
}

write_db $::env(OUT)
step_time $summary "route"
close $summary
