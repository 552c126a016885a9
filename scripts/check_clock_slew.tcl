source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

foreach name {DEF SDC} {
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

read_kit_lefs
read_kit_libraries [dict get $corners $::env(CORNER)]
read_def $::env(DEF)

# The SDC's own clock path limit is recorded as it is read, so that a tighter one binds here too.
set sdc_clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::sdc_clock_limits $word
                break
            }
        }
    }
    sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    require_env SPEF
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set limit $target(clock_slew)
if {[llength $sdc_clock_limits]} {
    set limit [tcl::mathfunc::min $limit {*}$sdc_clock_limits]
}
report "clock slew at %s corner, %s mode, parasitics %s, limit %.1f ps" $::env(CORNER) $::env(MODE) $parasitics $limit

# every pin of the clock network: buffers, gates, muxes, register and macro clock pins
set tree {}
set sinks 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at %s" [get_full_name $pin]
        continue
    }
    lappend tree [list $slew [get_full_name $pin]]
    if {[get_property $pin is_register_clock]} {
        incr sinks
    }
}
if {![llength $tree]} {
    fail "no clock network found"
    finish
}
set tree [lsort -real -decreasing -index 0 $tree]
set over [lmap entry $tree { expr {[lindex $entry 0] > $limit ? $entry : [continue]} }]
report "%d clock network pins, %d of them sinks, worst %.1f ps at %s" [llength $tree] $sinks {*}[lindex $tree 0]

set file [open [file join $::env(OUT_DIR) slew_$::env(MODE)_$::env(CORNER).txt] w]
foreach entry $tree {
    puts $file [format "%8.2f %s" {*}$entry]
}
close $file

foreach entry [lrange $over 0 19] {
    fail "slew %.1f ps at %s" {*}$entry
}
if {[llength $over] > 20} {
    fail "%d clock network pins over %.1f ps in all" [llength $over] $limit
}

# insertion delay and skew at the registers, for the record
report_clock_latency -digits 1
report_clock_skew -digits 1

finish
