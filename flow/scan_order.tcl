# scan chains by clock leaf
# The chains are stitched again once the tree is built, with the slices of the first stitch, so that neighbours in a chain share a leaf buffer. A link between two leaves meets their skew at the fast corner, which costs hold buffers, and only the link from one leaf's group to the next keeps it.
set band [expr {4 * 0.27 * $unit}]

# flops of each clock domain, with their scan input
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc leaf_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no clock driver for [$flop getName]"
}

proc serpentine_key {x y band} {
    set row [expr {int($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

# leaf groups in serpentine order of their centres, and flops in the same order inside each group
proc leaf_order {flops band} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [leaf_of $flop] $flop
    }
    set keyed {}
    dict for {leaf members} $groups {
        set xs [lmap flop $members { lindex [$flop getLocation] 0 }]
        set ys [lmap flop $members { lindex [$flop getLocation] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set inner {}
        foreach flop $members {
            lappend inner [list {*}[serpentine_key {*}[$flop getLocation] $band] $flop]
        }
        set inner [lsort -integer -index 0 [lsort -real -index 1 $inner]]
        lappend keyed [list {*}[serpentine_key $x $y $band] [lmap entry $inner { lindex $entry 2 }]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[lindex $entry 2]
    }
    list $ordered [dict size $groups]
}

proc count_leaf_changes {flops} {
    set changes 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops $index-1]]} {
            incr changes
        }
    }
    return $changes
}

set mesh [lmap entry [lsort -real -index 0 [lmap inst [scan_flops clk_mesh] { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set fabric [scan_flops clk_fabric]
set chains [expr {[llength [ports_matching {scan_in*}]] - 1}]
set count [llength $mesh]
set slices {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend slices [lrange $mesh [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
}
lappend slices $fabric

set chain 0
foreach flops $slices {
    lassign [leaf_order $flops $band] ordered leaves

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $ordered {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # new buffer at the chain's end
    # Timing repair may have hung functional loads on the old one, since it repeats its flop's output, so the old buffer keeps its loads and the port gets a buffer of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_end_$chain]
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    puts "scan chain $chain: [llength $ordered] flops on $leaves leaves, [count_leaf_changes $ordered] leaf changes"
    incr chain
}

# buffers left with no load once the chains moved off them
set dropped 1
while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isBlock]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            $output disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
}
