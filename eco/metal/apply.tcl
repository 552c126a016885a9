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
# A line is "connect INSTANCE/PIN NET" or "disconnect INSTANCE/PIN", and # starts a comment. NET is the name of a net,
# the name of a new net for an output, port:NAME for the net of a port, or REGISTER/PIN for the net on a pin of a
# sequential cell. INSTANCE may also be driver:REFERENCE, the one cell that drives the net of such a port or pin.
# A connect line that names an existing net by its name may end in guards, "after REFERENCE" and "before REFERENCE".
# A guard holds when the net, through buffers and pairs of inverters, is on the pin or port itself, or is the output
# (after) or an input (before) of one logic cell that reaches the pin or port through buffers and inverters.
# Every reference and guard is resolved on the start database, before any line is applied. A list that uses any of
# them is held to them: each existing net that it names by name must have no register or port on it, and needs a
# guard, unless all its pins are on spares.
set lines {}
set named_list 0
set file [open $::env(CHANGES)]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words command pin net
    set guards [lrange $words 3 end]
    set keywords [lmap {keyword reference} $guards { set keyword }]
    if {!(($command eq "connect" && [llength $words] >= 3 && [llength $guards] % 2 == 0)
            || ($command eq "disconnect" && [llength $words] == 2))
            || [llength [lsearch -all -inline -not -regexp $keywords {^(after|before)$}]]
            || ![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
        refuse $number "can't read '$line'"
        continue
    }
    if {[llength $guards] || [is_reference $net] || [string match driver:* $inst_name]} {
        set named_list 1
    }
    lappend lines [list $number $command $inst_name $pin_name $net $guards]
}
close $file
if {![llength $lines] && ![llength $errors]} {
    refuse $number "no change in $::env(CHANGES)"
}

# references and guards, on the start database before any line is applied
set resolved {}
foreach entry $lines {
    lassign $entry number command inst_name pin_name net_name guards
    if {[string match driver:* $inst_name]} {
        if {[catch {reference_driver [string range $inst_name 7 end]} inst]} {
            refuse $number $inst
            continue
        }
        puts "line $number: $inst_name is [$inst getName] ([[$inst getMaster] getName])"
        set inst_name [$inst getName]
    }
    if {[is_reference $net_name]} {
        if {[llength $guards]} {
            refuse $number "a guard follows only a net named by its name, not $net_name"
            continue
        }
        if {[catch {reference_net $net_name} net]} {
            refuse $number $net
            continue
        }
        puts "line $number: $net_name is on net [$net getName]"
        set net_name [$net getName]
    } elseif {$command eq "connect" && $named_list} {
        set net [find_named Net $net_name]
        if {$net eq "NULL"} {
            if {[llength $guards]} {
                refuse $number "guarded net $net_name is not in the start database"
                continue
            }
        } else {
            set on_spares [expr {![llength [$net getBTerms]]
                && ![llength [lmap iterm [$net getITerms] { expr {[is_spare [$iterm getInst]] ? [continue] : 1} }]]}]
            set on_net [registers_and_ports $net]
            if {[llength $on_net] && !$on_spares} {
                refuse $number "$net_name must be named by a register pin or port on it: [lrange $on_net 0 3]"
                continue
            }
            if {![llength $guards] && !$on_spares} {
                refuse $number "$net_name has no register or port on it and needs a guard"
                continue
            }
            set failed 0
            foreach {direction reference} $guards {
                if {[catch {guard_holds $net $direction $reference} holds]} {
                    refuse $number "guard $direction $reference: $holds"
                    set failed 1
                } elseif {!$holds} {
                    refuse $number "$net_name is not within one cell $direction $reference"
                    set failed 1
                } else {
                    puts "line $number: $net_name is $direction $reference"
                }
            }
            if {$failed} continue
        }
    }
    lappend resolved [list $number $command $inst_name $pin_name $net_name]
}
set lines $resolved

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
