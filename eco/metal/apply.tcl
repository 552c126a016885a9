source [file join [file dirname [info script]] common.tcl]
read_db $::env(IN)
set block [ord::get_db_block]
set start_cells [cell_snapshot]
set errors {}

proc refuse {number message} {
    lappend ::errors "line $number: $message"
}

# Spare gates and ties are dont_touch, which refuses any change of their pins, so the mark is lifted for the change and set again after it.
set held {}
proc release {objects} {
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::held $object
        }
    }
}

# change list
set lines {}
set file [open $::env(CHANGES)]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words command pin net
    if {!(($command eq "connect" && [llength $words] == 3) || ($command eq "disconnect" && [llength $words] == 2))
            || ![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
        refuse $number "can't read '$line'"
        continue
    }
    lappend lines [list $number $command $inst_name $pin_name $net]
}
close $file
if {![llength $lines] && ![llength $errors]} {
    refuse $number "no change in $::env(CHANGES)"
}

# each line checked and applied in order, so that a net made by an output serves the inputs below it
set touched {}
set created {}
set listed {}
set used {}
foreach entry $lines {
    lassign $entry number command inst_name pin_name net_name
    set inst [find_named Inst $inst_name]
    if {$inst eq "NULL"} {
        refuse $number "no instance $inst_name"
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        refuse $number "no signal pin $pin_name on $inst_name ([[$inst getMaster] getName])"
        continue
    }
    set pin "[$inst getName]/$pin_name"
    if {[dict exists $listed $pin]} {
        refuse $number "$pin is also on line [dict get $listed $pin]"
        continue
    }
    dict set listed $pin $number
    set output [$iterm isOutputSignal]
    set old [$iterm getNet]

    if {$command eq "disconnect"} {
        if {!$output} {
            refuse $number "input $pin would be left open"
            continue
        }
        if {$old eq "NULL"} {
            refuse $number "output $pin is already open"
            continue
        }
        release [list $inst $old]
        $iterm disconnect
        dict set touched [$old getName] $old
        dict set used [$inst getName] $inst
        puts "line $number: $pin leaves [$old getName] and is open"
        continue
    }

    set net [find_named Net $net_name]
    if {$net eq "NULL"} {
        if {!$output} {
            refuse $number "no net $net_name for input $pin"
            continue
        }
        set net [odb::dbNet_create $block $net_name]
        dict set created [$net getName] $number
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        refuse $number "[$net getName] is a supply net"
        continue
    }
    if {$old ne "NULL" && $old eq $net} {
        refuse $number "$pin is already on [$net getName]"
        continue
    }

    # Only a spare's inputs may leave their tie. Another cell's input may only be moved from one net to another.
    if {!$output && ![is_spare $inst] && $old eq "NULL"} {
        refuse $number "input $pin of [$inst getName], which is no spare, is open and is not moved from a net"
        continue
    }
    release [list $inst $old $net]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    dict set used [$inst getName] $inst
    set kind [expr {[is_spare $inst] ? "spare" : "net move"}]
    puts "line $number: $pin ($kind) from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

foreach object $held {
    $object setDoNotTouch 1
}

# every touched net with one driver for its loads, and every created net read somewhere
dict for {name net} $touched {
    lassign [net_pins $net] drivers loads
    if {[llength $drivers] > 1} {
        lappend errors "net $name would have [llength $drivers] drivers: $drivers"
    }
    if {[llength $loads] && ![llength $drivers]} {
        lappend errors "net $name would have no driver for its [llength $loads] inputs: [lrange $loads 0 7]"
    }
    if {![llength $loads]} {
        if {[dict exists $created $name]} {
            lappend errors "line [dict get $created $name]: new net $name drives no input"
        } else {
            puts "net $name is left without loads"
        }
    }
}

if {[llength $errors]} {
    foreach message $errors {
        puts "FAIL: $message"
    }
    error "[llength $errors] errors in $::env(CHANGES), nothing written"
}
require_same_cells $start_cells "after the change"

# record of the touched nets for the router
set record [open $::env(TOUCHED) w]
foreach name [lsort -dictionary [dict keys $touched]] {
    puts $record $name
}
close $record

set summary [open $::env(SUMMARY) w]
set spares [lsort -dictionary [lmap inst [dict values $used] { expr {[is_spare $inst] ? [$inst getName] : [continue]} }]]
set others [lsort -dictionary [lmap inst [dict values $used] { expr {[is_spare $inst] ? [continue] : [$inst getName]} }]]
puts $summary "changes: [llength $lines] lines of $::env(CHANGES)"
puts $summary "cells used: [llength $spares] spare cells: $spares"
puts $summary "other cells with a pin moved: [llength $others]: $others"
puts $summary "nets touched: [dict size $touched], [dict size $created] of them new"
dict for {name net} $touched {
    lassign [net_pins $net] drivers loads
    puts $summary "  $name: driven by [expr {[llength $drivers] ? $drivers : {nothing}}], loads: [llength $loads]"
}

write_db $::env(OUT)
step_time $summary "change"
close $summary
