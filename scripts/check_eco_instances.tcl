source [file join [file dirname [info script]] eco_common.tcl]

foreach name {BASE_DEF ECO_DEF} {
    require_env $name
}
require_env OUT_DIR output

read_kit_lefs

# The revision removes the base's fill and fills again, so fill is left out on both sides. Taps and macros count like any other cell.
proc placements {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^FILLER} $master]} continue
        dict set found [plain_name [$inst getName]] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# base and revision
set placed {}
foreach {side path} [list base $::env(BASE_DEF) revision $::env(ECO_DEF)] {
    set block [read_layout $path]
    set instances [placements $block]
    set fill [expr {[llength [$block getInsts]] - [dict size $instances]}]
    report "%s %s: %d instances and %d fill cells" $side $path [dict size $instances] $fill
    if {![dict size $instances]} {
        fail "no instance but fill in %s" $path
        finish
    }
    dict set placed $side $instances
}
set base [dict get $placed base]
set revision [dict get $placed revision]

# added, moved, resized and removed
set added {}
set moved {}
set turned 0
set resized 0
dict for {name place} $revision {
    if {![dict exists $base $name]} {
        lappend added [list $name [lindex $place 0]]
        continue
    }
    set was [dict get $base $name]
    if {[lindex $was 0] ne [lindex $place 0]} {
        incr resized
    }
    if {[lrange $was 1 end] ne [lrange $place 1 end]} {
        lappend moved [list $name [lrange $was 1 end] [lrange $place 1 end]]
        if {[lrange $was 1 2] eq [lrange $place 1 2]} {
            incr turned
        }
    }
}
set removed [lmap name [dict keys $base] { expr {[dict exists $revision $name] ? [continue] : $name} }]

foreach {list file} [list $added added.txt $moved moved.txt $removed removed.txt] {
    set out [open [file join $::env(OUT_DIR) $file] w]
    foreach entry $list {
        puts $out $entry
    }
    close $out
}

set changed [expr {[llength $added] + [llength $moved]}]
set share [expr {100.0 * $changed / [dict size $base]}]
report "added %d, moved %d (%d by orientation alone), resized %d, removed %d" \
    [llength $added] [llength $moved] $turned $resized [llength $removed]
report "%d instances added or moved, %.2f%% of the base's %d, budget %.1f%%" $changed $share [dict size $base] $target(changed_share)
if {$share > $target(changed_share)} {
    foreach entry [lrange $added 0 9] {
        fail "added %s (%s)" {*}$entry
    }
    foreach entry [lrange $moved 0 9] {
        fail "moved %s from %s to %s" {*}$entry
    }
    fail "%d instances added or moved, %.1f%% of the base's %d, over %.1f%%" $changed $share [dict size $base] $target(changed_share)
}

finish
