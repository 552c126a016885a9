source [file join [file dirname [info script]] .. flow setup.tcl]

# instances with master, place and orientation, fill left out
proc instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# clock cells by name, and the clock net of every register
proc clock_network {} {
    set cells {}
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                dict set cells [$inst getName] 1
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                dict set leaves [$inst getName] [$net getName]
            }
        }
    }
    list $cells $leaves
}

proc read_layout {path} {
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_db $path
}

read_layout $::env(BASE)
set base [instances]
lassign [clock_network] base_clock_cells base_leaves
read_layout $::env(IN)
set revision [instances]
lassign [clock_network] clock_cells leaves

set report [open $::env(REPORT) w]
proc note {out text} {
    puts $out $text
    puts $text
}

# added, moved, resized and removed
set added {}
set moved {}
set resized {}
dict for {name place} $revision {
    if {![dict exists $base $name]} {
        lappend added "$name [lindex $place 0]"
    } else {
        set was [dict get $base $name]
        if {[lrange $was 1 end] ne [lrange $place 1 end]} {
            lappend moved "$name [lrange $was 1 end] -> [lrange $place 1 end]"
        }
        if {[lindex $was 0] ne [lindex $place 0]} {
            lappend resized "$name [lindex $was 0] -> [lindex $place 0]"
        }
    }
}
set removed [lmap name [dict keys $base] { expr {[dict exists $revision $name] ? [continue] : $name} }]
set share [expr {100.0 * ([llength $added] + [llength $moved]) / [dict size $base]}]
note $report [format "instances: base %d, revision %d; added %d, moved %d, resized %d, removed %d; added and moved %.2f%% of the base" \
    [dict size $base] [dict size $revision] [llength $added] [llength $moved] [llength $resized] [llength $removed] $share]

# clock network
set clock_changes {}
dict for {name -} $base_clock_cells {
    if {![dict exists $revision $name]} {
        lappend clock_changes "$name removed"
    } elseif {[dict get $base $name] ne [dict get $revision $name]} {
        lappend clock_changes "$name [dict get $base $name] -> [dict get $revision $name]"
    }
}
dict for {name -} $clock_cells {
    if {![dict exists $base_clock_cells $name]} {
        lappend clock_changes "$name added to the clock network"
    }
}
set leaf_changes {}
dict for {name net} $base_leaves {
    if {![dict exists $leaves $name] || [dict get $leaves $name] ne $net} {
        lappend leaf_changes "$name $net -> [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : "none"}]"
    }
}
dict for {name net} $leaves {
    if {![dict exists $base_leaves $name]} {
        lappend leaf_changes "$name added on $net"
    }
}
note $report [format "clock network: %d cells in the base, %d changed; %d registers in the base, %d off their clock net" \
    [dict size $base_clock_cells] [llength $clock_changes] [dict size $base_leaves] [llength $leaf_changes]]

# SLVT share
set slvt 0
dict for {name place} $revision {
    if {[string match *_SL [lindex $place 0]]} {
        incr slvt
    }
}
note $report [format "SLVT: %d of %d cells, %.1f%%" $slvt [dict size $revision] [expr {100.0 * $slvt / [dict size $revision]}]]

foreach {title list} [list "added" $added "moved" $moved "resized" $resized "removed" $removed \
                          "clock cells changed" $clock_changes "registers off their clock net" $leaf_changes] {
    puts $report "\n$title"
    foreach line $list {
        puts $report "  $line"
    }
}
close $report

if {[llength $clock_changes] || [llength $leaf_changes]} {
    error "the clock network differs from the base's"
}
if {$share > $::env(CHANGE_LIMIT)} {
    error [format "%.2f%% of the base's instances added or moved, over %s%%" $share $::env(CHANGE_LIMIT)]
}
