source [file join [file dirname [info script]] cells.tcl]
read_db $::env(IN)
source $::env(BACKOFF_NETS)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set before [placements]

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc add_cell {master name connections} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$cell findITerm $pin] connect $net
    }
    return $cell
}

# a new cell stands at the centre of the cells that drive its inputs and that its output drives
proc place_beside {cell} {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} continue
            if {[$iterm isOutputSignal] ? [$other isOutputSignal] : ![$other isOutputSignal]} continue
            lassign [centre_of [$inst getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $cell setLocation [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]
    $cell setPlacementStatus PLACED
    puts [format "%s placed at %.2f %.2f um, beside %d cells" [$cell getName] $x $y [llength $xs]]
}

# drive strength of a net's driver, from the cell name, and its distance to a cell
proc driver_rank {net inst} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            regexp {x(\d+)} [[$driver getMaster] getName] -> strength
            lassign [centre_of [$driver getBBox]] x y
            lassign [centre_of [$inst getBBox]] to_x to_y
            return [list $strength [expr {abs($x - $to_x) + abs($y - $to_y)}]]
        }
    }
    error "net [$net getName] has no driver"
}

# top delay bit cleared at a count of 15 and INIT 0
# Only there does the clamp change the exponent, from 15 to 14, so the other delay bits keep their logic. Of the nets that carry a count bit, the one with the strongest driver is read, and of those the one driven nearest the delay register, so that the new load slows the count's own paths least.
set top_net [net_named $delay_top_net]
set register [$block findInst {u_mshr.fx_delay[14]$_SDFF_PP0_}]
set counts {}
foreach candidates $count_nets {
    set ranked [lmap name $candidates { list $name {*}[driver_rank [net_named $name] $register] }]
    set ranked [lsort -integer -decreasing -index 1 [lsort -real -index 2 $ranked]]
    lappend counts [net_named [lindex $ranked 0 0]]
}
puts "count bits read from [lmap net $counts { $net getName }]"

set saturated [odb::dbNet_create $block backoff_saturated]
set init_zero [odb::dbNet_create $block backoff_init_zero]
set keep [odb::dbNet_create $block backoff_keep]
set cleared [odb::dbNet_create $block backoff_top]
foreach iterm [$top_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $cleared
    }
}
set top_cell [add_cell AND2x2_ASAP7_75t_SL ${fix_prefix}_top [list A $top_net B $keep Y $cleared]]
set count_cell [add_cell AND4x1_ASAP7_75t_R ${fix_prefix}_saturated \
    [list A [lindex $counts 0] B [lindex $counts 1] C [lindex $counts 2] D [lindex $counts 3] Y $saturated]]
lassign [lmap name $init_zero_nets { net_named $name }] zero0 zero1 zero2 zero3
set init_cell [add_cell AND4x1_ASAP7_75t_R ${fix_prefix}_init_zero [list A $zero0 B $zero1 C $zero2 D $zero3 Y $init_zero]]
set keep_cell [add_cell NAND2x1_ASAP7_75t_R ${fix_prefix}_keep [list A $saturated B $init_zero Y $keep]]

foreach cell [list $top_cell $count_cell $init_cell $keep_cell] {
    place_beside $cell
}
global_connect

# old wiring of every net whose pins changed
foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[llength [fix_cells]] cells added on [llength [changed_nets]] nets"

legalize_changed $before
foreach cell [fix_cells] {
    lassign [centre_of [$cell getBBox]] x y
    puts [format "%s legalized at %.2f %.2f um" [$cell getName] $x $y]
}
check_placement -verbose

write_db $::env(OUT)
