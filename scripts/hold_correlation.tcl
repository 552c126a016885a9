source [file join [file dirname [info script]] check_common.tcl]

foreach name {IN SPEF SDC SIGNOFF} {
    require_env $name
}
require_env SLACK_LIMIT value
require_env MARGIN value
require_env OUT_DIR output

# sign-off hold slacks, ns to ps
# Every slack row of sign-off's fast corner must parse, and the file must reach its end row, so that a cut-off run fails here.
set signoff [dict create]
set file [open $::env(SIGNOFF)]
set number 0
set ended 0
while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {$ended} {
        fail "%s line %d follows the end row" $::env(SIGNOFF) $number
        finish
    }
    if {$line eq "end"} {
        set ended 1
        continue
    }
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
        continue
    }
    lassign $fields - - role port slack endpoint
    if {[llength $fields] != 7 || $role ni {hold {output hold}} || $port ni {0 1}
        || ![string is double -strict $slack] || $endpoint eq ""} {
        fail "%s line %d is not a hold slack row: %s" $::env(SIGNOFF) $number $line
        finish
    }
    if {[dict exists $signoff $endpoint]} {
        fail "%s line %d repeats endpoint %s" $::env(SIGNOFF) $number $endpoint
        finish
    }
    dict set signoff $endpoint [expr {$slack * 1000.0}]
}
close $file
if {!$ended} {
    fail "%s has no end row" $::env(SIGNOFF)
    finish
}
if {![dict size $signoff]} {
    fail "%s holds no hold slack" $::env(SIGNOFF)
    finish
}
report "sign-off: %d hold endpoints" [dict size $signoff]

# the final layout at the fast corner, timed as the flow times it
set ::env(CORNERS) fast
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(IN)
set ::clock_tree_built 1
read_constraints
set_cmd_units -time ps

proc hold_slacks {} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000000] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

# placement estimate, as at the clock tree repair
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set placement [hold_slacks]

# the flow's extraction
# The SPEF takes the place of the estimate on every net: slacks read this way equal those of a run on the SPEF alone.
read_spef $::env(SPEF)
set extracted [hold_slacks]

if {[lsort [dict keys $placement]] ne [lsort [dict keys $extracted]]} {
    fail "the two parasitic sources time different endpoints"
    finish
}
report "flow: %d hold endpoints" [dict size $extracted]

set output [open [file join $::env(OUT_DIR) slacks.tsv] w]
puts $output "endpoint\tslack_placement\tslack_extracted"
foreach endpoint [lsort [dict keys $extracted]] {
    puts $output [format "%s\t%.3f\t%.3f" $endpoint [dict get $placement $endpoint] [dict get $extracted $endpoint]]
}
close $output

# comparison below the limit
set limit $::env(SLACK_LIMIT)
set unmatched {}
set compared [open [file join $::env(OUT_DIR) compared.tsv] w]
puts $compared "endpoint\tslack_signoff\tslack_placement\tslack_extracted"
foreach endpoint [lsort [dict keys $signoff]] {
    set reference [dict get $signoff $endpoint]
    if {$reference >= $limit} {
        continue
    }
    if {![dict exists $extracted $endpoint]} {
        lappend unmatched $endpoint
        continue
    }
    set flow_placement [dict get $placement $endpoint]
    set flow_extracted [dict get $extracted $endpoint]
    puts $compared [format "%s\t%.3f\t%.3f\t%.3f" $endpoint $reference $flow_placement $flow_extracted]
    lappend gaps(placement) [list [expr {$flow_placement - $reference}] $endpoint]
    lappend gaps(extracted) [list [expr {$flow_extracted - $reference}] $endpoint]
}
close $compared
set count [expr {[info exists gaps(extracted)] ? [llength $gaps(extracted)] : 0}]
report "endpoints below %s ps of sign-off hold slack: %d compared, %d not timed by the flow" \
    $limit $count [llength $unmatched]
if {[llength $unmatched]} {
    fail "sign-off endpoints that the flow does not time: %s" [join [lrange $unmatched 0 9] ", "]
}
if {!$count} {
    fail "no endpoint to compare"
}
if {$::failures} {
    finish
}

# flow minus sign-off, so a positive gap is hold slack that sign-off does not see
# The 0.1% quantiles are the nearest ranks from each end.
set tail [expr {max(1, int(ceil($count * 0.001 - 1e-9)))}]
set middle [expr {$count / 2}]
report "\nflow minus sign-off hold slack at the fast corner (ps), %d endpoints, by quantile" $count
report "%-12s %8s %8s %8s %8s %8s" parasitics max 99.9% median 0.1% min
foreach source {placement extracted} {
    set sorted [lsort -real -index 0 $gaps($source)]
    set values [lmap entry $sorted { lindex $entry 0 }]
    if {$count % 2} {
        set median [lindex $values $middle]
    } else {
        set median [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
    }
    report "%-12s %+8.1f %+8.1f %+8.1f %+8.1f %+8.1f" $source [lindex $values end] \
        [lindex $values end-[expr {$tail - 1}]] $median [lindex $values $tail-1] [lindex $values 0]
    set worst($source) [lreverse [lrange $sorted end-4 end]]
}

foreach source {placement extracted} {
    report "\nmost optimistic endpoints, %s" $source
    foreach entry $worst($source) {
        lassign $entry gap endpoint
        report "%+7.1f  sign-off %6.1f  %s" $gap [dict get $signoff $endpoint] $endpoint
    }
}

# the routed repair's margin against the gap where that repair may have stopped
# Repair raises an endpoint's hold slack to its margin and no further, so a gap larger than the margin can take such an endpoint below zero at sign-off. Endpoints whose extracted slack lies more than WINDOW above the margin were left with room of their own.
if {$::env(MARGIN) eq "none"} {
    report "\nno routed margin given: the gaps are reported and not held against one"
    report ""
    finish
}
require_env WINDOW value
set margin $::env(MARGIN)
set reach [expr {$margin + $::env(WINDOW)}]
set near {}
foreach entry $gaps(extracted) {
    lassign $entry gap endpoint
    if {[dict get $extracted $endpoint] < $reach} {
        lappend near $entry
    }
}
report "\nendpoints with extracted hold slack below %.1f ps: %d" $reach [llength $near]
if {[llength $near]} {
    set near [lsort -real -decreasing -index 0 $near]
    lassign [lindex $near 0] largest endpoint
    report "largest gap among them %+.1f ps at %s, routed margin %.1f ps" $largest $endpoint $margin
    foreach entry $near {
        lassign $entry gap endpoint
        if {$gap > $margin} {
            fail "the flow reads %.1f ps more hold slack than sign-off at %s, over the routed margin of %.1f ps" \
                $gap $endpoint $margin
        }
    }
}
report ""
finish
