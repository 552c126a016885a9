source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

require_env DEF
foreach name {REVISION_TIES SPARE_SHARE SPARE_REACH REVISION_REACH} {
    require_env $name value
}
set changed [expr {[info exists ::env(CHANGES)] && $::env(CHANGES) ne ""}]
if {$changed} {
    require_env CHANGES
}

# bars
lassign $::env(SPARE_SHARE) share_low share_high
foreach value [list $share_low $share_high $::env(SPARE_REACH) $::env(REVISION_REACH)] {
    if {![string is double -strict $value]} {
        fail "bar '%s' is not a number" $value
        finish
    }
}
set target(spare_reach) $::env(SPARE_REACH)
set target(revision_reach) $::env(REVISION_REACH)

set spare_masters {
    inv0 INVx2 inv1 INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x1
    aoi22 AOI22x1 oai22 OAI22x1 flop0 SDFHx1 flop1 SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}

read_kit_lefs
if {[catch {read_def $::env(DEF)} message] || [ord::get_db_block] eq "NULL"} {
    fail "%s can't be read: %s" $::env(DEF) $message
    finish
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# faults by rule, reported after the figures
set faults [dict create]
proc fault {rule format args} {
    dict lappend ::faults $rule [format $format {*}$args]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc pin_name {iterm} {
    return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [plain_name [$net getName]]}
}

proc state {iterm} {
    expr {[$iterm getNet] eq "NULL" ? "open" : "on [net_name $iterm]"}
}

# other pins and ports on the net of a pin
proc loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found [lmap bterm [$net getBTerms] { plain_name [$bterm getName] }]
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend found [pin_name $other]
        }
    }
    return $found
}

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] { expr {[$iterm is${direction}Signal] ? $iterm : [continue]} }
}

proc repeater {inst} {
    expr {![$inst isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]}
}

# source of a net back through buffers and inverters: a port, or the first other cell
proc trace_back {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set drivers [lmap bterm [$net getBTerms] {
            expr {[$bterm getIoType] eq "INPUT" ? [list port [plain_name [$bterm getName]]] : [continue]}
        }]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [list cell [$iterm getInst]]
            }
        }
        if {[llength $drivers] != 1} {
            return [list none "[llength $drivers] drivers on [plain_name [$net getName]]"]
        }
        lassign [lindex $drivers 0] kind source
        if {$kind eq "port"} {
            return [list port $source $inverted]
        }
        if {![repeater $source]} {
            return [list cell $source]
        }
        if {[string match *INV* [[$source getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex [signal_pins $source Input] 0] getNet]
        if {$net eq "NULL"} {
            return [list none "[plain_name [$source getName]] has an open input"]
        }
    }
    return [list none "no port within 64 buffers"]
}

# ends of a scan link from a net through buffers and inverters: scan inputs and scan outputs, and any other load
proc follow_link {net} {
    set ends {}
    set side {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            set name [plain_name [$bterm getName]]
            if {[regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
                lappend ends [list out $chain]
            } else {
                lappend side $name
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend ends [list flop $inst]
            } elseif {[repeater $inst]} {
                foreach output [signal_pins $inst Output] {
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend side [pin_name $iterm]
            }
        }
    }
    list $ends $side
}

# spare cells
set clusters [dict create]
set partners [dict create]
set spare_count 0
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![string match spare_* $name]} continue
    incr spare_count
    if {![$inst isPlaced]} {
        fault set "%s is not placed" $name
    }
    if {[regexp {^spare_(c\d\d)_(\w+)$} $name -> cluster kind]} {
        dict set clusters $cluster $kind $inst
    } elseif {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
        dict set partners $bit $inst
    } else {
        fault set "%s belongs to no cluster and to no revision bit" $name
    }
}
if {![dict size $clusters]} {
    fail "no spare cluster (spare_c<nn>_<kind>) in %s" $::env(DEF)
    finish
}

# every kind on its master, LVT
dict for {cluster cells} $clusters {
    foreach {kind master} $spare_masters {
        if {![dict exists $cells $kind]} {
            fault set "cluster %s has no %s" $cluster $kind
        } elseif {[[[dict get $cells $kind] getMaster] getName] ne "${master}_ASAP7_75t_L"} {
            fault set "spare_%s_%s is a %s, not a %s_ASAP7_75t_L" $cluster $kind \
                [[[dict get $cells $kind] getMaster] getName] $master
        }
    }
    foreach kind [dict keys $cells] {
        if {![dict exists $spare_masters $kind]} {
            fault set "spare_%s_%s is of no spare kind" $cluster $kind
        }
    }
}

# cluster centres, from the mean of their cells' centres
set centres [dict create]
dict for {cluster cells} $clusters {
    set xs {}
    set ys {}
    foreach inst [dict values $cells] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    dict set centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A change list may name a net by port:NAME or REGISTER/PIN, and a cell by driver:REFERENCE, the cell that drives
# such a net. They are found on this layout.
proc find_object {kind name} {
    foreach candidate [list $name [plain_name $name] [regsub -all {([][])} [plain_name $name] {\\\1}]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc reference_net {reference} {
    if {[regexp {^port:(.+)$} $reference -> port]} {
        set bterm [find_object BTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port $port is not on a net of the layout"
        }
        return [$bterm getNet]
    }
    regexp {^(.+)/([^/]+)$} $reference -> instance terminal
    set inst [find_object Inst $instance]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        error "$instance is no register of the layout"
    }
    set iterm [$inst findITerm $terminal]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "register pin $reference is on no net"
    }
    $iterm getNet
}

proc reference_driver {reference} {
    set net [reference_net $reference]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] != 1} {
        error "$reference is driven by [llength $drivers] cells, not by one"
    }
    lindex $drivers 0
}

# change list
# The last command on a pin is its state after the change. A spare counts as named by its own pins, and a
# cluster's tie low also by its low net, which a change may use as a constant. The guards that may end a line
# held on the base, where the change step checked them, so they are only read here.
set changes [dict create]
set named [dict create]
if {$changed} {
    set file [open $::env(CHANGES)]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        lassign $words command pin net
        set guards [expr {$command eq "connect" ? [lrange $words 3 end] : {}}]
        set keywords [lmap {keyword reference} $guards { set keyword }]
        set counts {connect 3 disconnect 2}
        if {![dict exists $counts $command] || [llength $words] != [dict get $counts $command] + [llength $guards]
            || [llength $guards] % 2 || [llength [lsearch -all -inline -not -regexp $keywords {^(after|before)$}]]
            || ![regexp {^(.+)/([^/]+)$} $pin -> instance terminal]} {
            fail "line %d of %s can't be parsed: %s" $number $::env(CHANGES) $line
            close $file
            finish
        }
        if {[catch {
            if {[string match driver:* $instance]} {
                set instance [[reference_driver [string range $instance 7 end]] getName]
            }
            if {[regexp {^port:|/} $net]} {
                set net [[reference_net $net] getName]
            }
        } message]} {
            fail "line %d of %s does not resolve: %s" $number $::env(CHANGES) $message
            close $file
            finish
        }
        set instance [plain_name $instance]
        dict set changes $instance/$terminal [list $command [plain_name $net] $number]
        dict set named $instance 1
        if {[regexp {^(spare_c\d\d)_low$} [plain_name $net] -> cluster]} {
            dict set named ${cluster}_tielo 1
        }
    }
    close $file
    report "change list %s: %d pins changed, spares named: %s" $::env(CHANGES) [dict size $changes] \
        [join [lsort [lmap name [dict keys $named] { expr {[string match spare_* $name] ? $name : [continue]} }]]]
}

# scan chains
set chain_of [dict create]
set chain_side [dict create]
set chains [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [plain_name [$bterm getName]] -> chain]} {
        dict set chains $chain $bterm
    }
}
if {![dict size $chains]} {
    fault chains "no scan_in port in %s" $::env(DEF)
}
foreach chain [lsort -integer [dict keys $chains]] {
    set net [[dict get $chains $chain] getNet]
    set flops {}
    set previous {}
    set place "scan_in\[$chain\]"
    while {1} {
        if {$net eq "NULL"} {
            fault chains "chain %d stops at %s, whose output is open" $chain $place
            break
        }
        lassign [follow_link $net] ends side
        if {$previous ne ""} {
            dict set chain_side $previous $side
        }
        if {[llength $ends] != 1} {
            fault chains "chain %d has %d ends after %s" $chain [llength $ends] $place
            break
        }
        lassign [lindex $ends 0] kind next
        if {$kind eq "out"} {
            if {$next != $chain} {
                fault chains "chain %d ends at scan_out\[%d\]" $chain $next
            }
            break
        }
        if {[dict exists $chain_of $next]} {
            fault chains "chain %d reaches %s, already on chain %d" $chain [plain_name [$next getName]] \
                [dict get $chain_of $next]
            break
        }
        dict set chain_of $next $chain
        lappend flops $next
        set previous $next
        set place [plain_name [$next getName]]
        set output [$next findITerm QN]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    set spares [llength [lmap flop $flops { expr {[string match spare_* [plain_name [$flop getName]]] ? 1 : [continue]} }]]
    report "chain %d: %d flops, %d of them spare" $chain [llength $flops] $spares
}

# spare flops: clock leaf, chain and domain
set domains [dict create]
dict for {cluster cells} $clusters {
    foreach kind {flop0 flop1} {
        if {![dict exists $cells $kind]} continue
        set flop [dict get $cells $kind]
        set name spare_${cluster}_$kind
        set clock [$flop findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            fault clocks "%s has no clock" $name
            continue
        }
        lassign [trace_back [$clock getNet]] kind_found source
        if {$kind_found eq "cell"} {
            fault clocks "%s is clocked through %s (%s)" $name [plain_name [$source getName]] [[$source getMaster] getName]
            continue
        } elseif {$kind_found eq "none"} {
            fault clocks "%s has no clock port: %s" $name $source
            continue
        } elseif {$source ni [list $target(mesh_clock) $target(fabric_clock)]} {
            fault clocks "%s is clocked from port %s" $name $source
            continue
        }
        dict set domains $name $source
        if {$kind eq "flop0" && $source ne $target(mesh_clock)} {
            fault clocks "%s is on %s, where flop0 is always on %s" $name $source $target(mesh_clock)
        }
        if {![dict exists $chain_of $flop]} {
            fault chains "%s is on no scan chain" $name
            continue
        }
        set chain [dict get $chain_of $flop]
        lassign [expr {$source eq $target(mesh_clock) ? $target(mesh_chains) : $target(fabric_chains)}] first last
        if {$chain < $first || $chain > $last} {
            fault chains "%s is on %s and on chain %d, outside chains %d to %d" $name $source $chain $first $last
        }
    }
}

# ways in which a spare is not tied
proc departures {inst kind cluster} {
    set low spare_${cluster}_low
    set found {}
    switch -glob $kind {
        tielo {
            set output [$inst findITerm L]
            if {[net_name $output] ne $low} {
                lappend found "L is [state $output], not on $low"
            }
            foreach load [loads $output] {
                if {![string match spare_${cluster}_* $load]} {
                    lappend found "$low feeds $load"
                }
            }
        }
        revision - tiehi {
            foreach output [signal_pins $inst Output] {
                foreach load [loads $output] {
                    lappend found "[[$output getMTerm] getName] drives $load"
                }
            }
        }
        flop* {
            if {[net_name [$inst findITerm D]] ne $low} {
                lappend found "D is [state [$inst findITerm D]], not on $low"
            }
            set enable [$inst findITerm SE]
            lassign [expr {[$enable getNet] eq "NULL" ? {none} : [trace_back [$enable getNet]]}] source_kind source inverted
            if {$source_kind ne "port" || $source ne "scan_en" || $inverted} {
                lappend found "SE is [state $enable], not on scan_en's tree"
            }
            if {[dict exists $::chain_of $inst]} {
                foreach load [dict get $::chain_side $inst] {
                    lappend found "QN drives $load beside the chain"
                }
            } else {
                foreach load [loads [$inst findITerm QN]] {
                    lappend found "QN drives $load"
                }
            }
        }
        default {
            foreach input [signal_pins $inst Input] {
                if {[$input getNet] ne "NULL" && [net_name $input] ne $low} {
                    lappend found "[[$input getMTerm] getName] is on [net_name $input]"
                }
            }
            foreach output [signal_pins $inst Output] {
                foreach load [loads $output] {
                    lappend found "[[$output getMTerm] getName] drives $load"
                }
            }
        }
    }
    return $found
}

# ties, and spares connected by the change
set connected [dict create]
dict for {cluster cells} $clusters {
    set low [$block findNet spare_${cluster}_low]
    if {$low eq "NULL"} {
        fault ties "cluster %s has no net spare_%s_low" $cluster $cluster
    } elseif {[dict exists $cells tielo] && [net_name [[dict get $cells tielo] findITerm L]] ne "spare_${cluster}_low"} {
        fault ties "spare_%s_low is not driven by spare_%s_tielo" $cluster $cluster
    }
    dict for {kind inst} $cells {
        if {![dict exists $spare_masters $kind]} continue
        set name spare_${cluster}_$kind
        foreach input [signal_pins $inst Input] {
            if {[$input getNet] eq "NULL"} {
                fault ties "input %s is open" [pin_name $input]
            }
        }
        set away [departures $inst $kind $cluster]
        if {[llength $away]} {
            dict set connected $name $away
        }
    }
}
dict for {bit inst} $partners {
    set away [departures $inst revision {}]
    if {[llength $away]} {
        dict set connected spare_revision_$bit $away
    }
}
dict for {name away} $connected {
    if {!$changed} {
        fault ties "%s is not tied: %s" $name [join $away "; "]
    } elseif {![dict exists $named $name]} {
        fault changes "%s is connected but not named in the change list: %s" $name [join $away "; "]
    }
}
if {$changed} {
    dict for {name _} $named {
        if {[string match spare_* $name] && ![dict exists $connected $name]} {
            fault changes "%s is named in the change list but is still tied" $name
        }
    }
}

# every pin of the change list in its stated state
if {$changed} {
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [plain_name [$inst getName]] $inst
    }
    dict for {pin change} $changes {
        lassign $change command net number
        regexp {^(.+)/([^/]+)$} $pin -> instance terminal
        if {![dict exists $instances $instance]} {
            fault changes "line %d names %s, which the layout does not hold" $number $instance
            continue
        }
        set iterm [[dict get $instances $instance] findITerm $terminal]
        if {$iterm eq "NULL"} {
            fault changes "line %d names pin %s, which %s does not have" $number $terminal $instance
        } elseif {$command eq "connect" && [net_name $iterm] ne $net} {
            fault changes "%s is %s, where line %d connects it to %s" $pin [state $iterm] $number $net
        } elseif {$command eq "disconnect" && [$iterm isInputSignal]} {
            fault changes "line %d leaves input %s open" $number $pin
        } elseif {$command eq "disconnect" && [llength [loads $iterm]]} {
            fault changes "%s still drives %s, where line %d disconnects it" $pin [join [loads $iterm] ", "] $number
        }
    }
}

# cluster table
report "cluster  x um    y um    cells  flop0           flop1           state"
dict for {cluster cells} $clusters {
    lassign [dict get $centres $cluster] x y
    set flops {}
    foreach kind {flop0 flop1} {
        set name spare_${cluster}_$kind
        set domain [expr {[dict exists $domains $name] ? [dict get $domains $name] : "-"}]
        set chain -
        if {[dict exists $cells $kind] && [dict exists $chain_of [dict get $cells $kind]]} {
            set chain [dict get $chain_of [dict get $cells $kind]]
        }
        lappend flops "$domain/$chain"
    }
    set used [lmap kind [dict keys $cells] { expr {[dict exists $connected spare_${cluster}_$kind] ? $kind : [continue]} }]
    report "%-7s %7.2f %7.2f %5d  %-15s %-15s %s" $cluster $x $y [dict size $cells] {*}$flops \
        [expr {[llength $used] ? "connected: [join $used]" : "tied"}]
}

# totals by kind
foreach {kind master} $spare_masters {
    set count 0
    dict for {cluster cells} $clusters {
        incr count [dict exists $cells $kind]
    }
    report "kind %-8s %-8s %4d" $kind $master $count
}
report "kind %-8s %-8s %4d" revision TIEHI/LO [dict size $partners]

# share of the placed standard cells
set cells 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] && ![physical_only [$inst getMaster]]} {
        incr cells
    }
}
set share [expr {$cells ? 100.0 * $spare_count / $cells : 0.0}]
report "standard cells: %d, all but macros, fill, tap, endcap and decap cells, spares included" $cells
report "spares: %d cells in %d clusters and %d revision partners, %.2f%% of the standard cells" $spare_count \
    [dict size $clusters] [dict size $partners] $share
if {$share < $share_low || $share > $share_high} {
    fault share "spare share %.2f%% is outside %.1f%% to %.1f%%" $share $share_low $share_high
}

# largest distance from a standard cell to its nearest cluster centre
set farthest {0 {} {}}
set points [lmap {cluster point} $centres { list $cluster {*}$point }]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [physical_only [$inst getMaster]]} continue
    set name [plain_name [$inst getName]]
    if {[string match spare_* $name]} continue
    lassign [centre $inst] x y
    set nearest Inf
    foreach point $points {
        lassign $point cluster cluster_x cluster_y
        set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest > [lindex $farthest 0]} {
        set farthest [list $nearest $name $nearest_cluster $x $y]
    }
}
lassign $farthest reach reach_cell reach_cluster reach_x reach_y
if {$reach_cell eq ""} {
    fault reach "no standard cell beside the spares"
} else {
    report "reach: %.2f um from %s (%.2f, %.2f) to cluster %s (%.2f, %.2f), bar %.1f um" $reach $reach_cell \
        $reach_x $reach_y $reach_cluster {*}[dict get $centres $reach_cluster] $target(spare_reach)
    if {$reach > $target(spare_reach)} {
        fault reach "%s is %.2f um from its nearest cluster %s, over %.1f um" $reach_cell $reach $reach_cluster \
            $target(spare_reach)
    }
}

# revision field: the synthesis's tie cells, found by name, and their partners
set revision_ties [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[string match spare_* $name] || ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
    if {![string match $::env(REVISION_TIES) $name] && ![string match $::env(REVISION_TIES) [$inst getName]]} continue
    if {![regexp {(\d+)\D*$} $name -> bit] || $bit > 7 || [dict exists $revision_ties $bit]} {
        fault revision "no revision bit of its own in the name of %s" $name
        continue
    }
    dict set revision_ties $bit $inst
}
if {[dict size $revision_ties] != 8} {
    fault revision "%d tie cells match '%s', where the revision field has 8" [dict size $revision_ties] $::env(REVISION_TIES)
}
foreach bit [dict keys $partners] {
    if {![dict exists $revision_ties $bit]} {
        fault revision "spare_revision_%s stands by no revision tie cell" $bit
    }
}
set field 0
foreach bit [lsort -integer [dict keys $revision_ties]] {
    set tie [dict get $revision_ties $bit]
    set value [string match TIEHI* [[$tie getMaster] getName]]
    set tie_loads [llength [loads [lindex [signal_pins $tie Output] 0]]]
    if {![dict exists $partners $bit]} {
        fault revision "revision bit %d (%s) has no spare_revision_%d" $bit [plain_name [$tie getName]] $bit
        report "revision bit %d: %s %s, loads %d, no partner" $bit [plain_name [$tie getName]] \
            [[$tie getMaster] getName] $tie_loads
        if {$field ne "x"} {
            set field [expr {$field | ($value << $bit)}]
        }
        continue
    }
    set partner [dict get $partners $bit]
    set partner_master [[$partner getMaster] getName]
    set partner_loads [llength [loads [lindex [signal_pins $partner Output] 0]]]
    lassign [centre $tie] tie_x tie_y
    lassign [centre $partner] partner_x partner_y
    set distance [expr {hypot($tie_x - $partner_x, $tie_y - $partner_y)}]
    set moved [dict exists $named spare_revision_$bit]
    if {$tie_loads && !$partner_loads} {
        set bit_value $value
    } elseif {$partner_loads && !$tie_loads} {
        set bit_value [expr {!$value}]
    } else {
        set bit_value x
        set field x
    }
    if {$field ne "x"} {
        set field [expr {$field | ($bit_value << $bit)}]
    }
    report "revision bit %d (ID bit %d): %s %s, loads %d, spare_revision_%d %s, loads %d, %.2f um apart, reads %s" \
        $bit [expr {16 + $bit}] [plain_name [$tie getName]] [[$tie getMaster] getName] $tie_loads $bit $partner_master \
        $partner_loads $distance $bit_value
    if {$partner_master ne "[expr {$value ? "TIELO" : "TIEHI"}]x1_ASAP7_75t_L"} {
        fault revision "spare_revision_%d is a %s beside a %s" $bit $partner_master [[$tie getMaster] getName]
    }
    if {$distance > $target(revision_reach)} {
        fault revision "spare_revision_%d is %.2f um from %s, over %.1f um" $bit $distance [plain_name [$tie getName]] \
            $target(revision_reach)
    }
    set driver [expr {$moved ? "spare_revision_$bit" : [plain_name [$tie getName]]}]
    set idle [expr {$moved ? [plain_name [$tie getName]] : "spare_revision_$bit"}]
    if {($moved ? $partner_loads : $tie_loads) == 0} {
        fault revision "revision bit %d: %s drives nothing" $bit $driver
    }
    if {($moved ? $tie_loads : $partner_loads) > 0} {
        fault revision "revision bit %d: %s still drives a load" $bit $idle
    }
}
if {$field ne "x"} {
    set field [format 0x%02x $field]
}
report "revision field: %s" $field

# results
set spare_flops [dict size $domains]
lassign $target(mesh_chains) mesh_first mesh_last
set rules [list \
    set      [format "%d clusters, each of the 14 kinds on its LVT master" [dict size $clusters]] \
    share    [format "spare share %.2f%% within %.1f%% to %.1f%%" $share $share_low $share_high] \
    reach    [format "every standard cell within %.2f um of a cluster, bar %.1f um" $reach $target(spare_reach)] \
    chains   [format "%d spare flops on chains %d to %d (%s) or %s (%s)" $spare_flops $mesh_first $mesh_last \
                  $target(mesh_clock) [join [lsort -unique $target(fabric_chains)] " to "] $target(fabric_clock)] \
    clocks   [format "%d spare flops on free-running leaves" $spare_flops] \
    ties     [expr {$changed ? "every spare outside the change list tied" : "every spare tied"}] \
    revision [format "revision field %s, every partner within %.1f um" $field $target(revision_reach)] \
    changes  [format "exactly the %d spares of the change list connected, every listed pin as stated" \
                  [llength [lmap name [dict keys $named] { expr {[string match spare_* $name] ? 1 : [continue]} }]]] \
]
dict for {rule title} $rules {
    if {$rule eq "changes" && !$changed} continue
    if {![dict exists $faults $rule]} {
        puts "PASS: $title"
        continue
    }
    set messages [dict get $faults $rule]
    foreach message [lrange $messages 0 29] {
        fail "%s" $message
    }
    if {[llength $messages] > 30} {
        fail "%d more faults of rule %s" [expr {[llength $messages] - 30}] $rule
    }
}

finish
