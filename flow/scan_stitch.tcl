# scan chains by location
# Chains 0 to 14 take the mesh flops in 15 slices of equal count from west to east, and chain 15 takes the fabric flops. Each chain runs through its slice in bands of four rows, turning at every band, so that neighbours in a chain are neighbours on the die.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set mesh_chains 15
set band [expr {4 * 0.27 * $unit}]

proc clock_domain_flops {port} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            if {[$inst findITerm SI] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc location_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
        return $net
    }
    # the port shares its net with others, such as scan outputs tied low together: give it one of its own
    $bterm disconnect
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
}

proc stitch {block chain flops} {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            # a kept register that nothing reads still passes the chain on
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set net [$output getNet]
    }
    set out [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out getITerms] {
        $iterm disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
}

# chain list for the shift simulation: number, clock, length and whether the chain inverts, which every QN link does
proc record_chain {chain clock flops} {
    lappend ::chain_lines [list $chain $clock [llength $flops] [expr {[llength $flops] % 2}]]
}
set chain_lines {}

set mesh [lmap entry [lsort -real -index 0 [lmap inst [clock_domain_flops clk_mesh] { list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]
set fabric [location_order [clock_domain_flops clk_fabric] $band]

set count [llength $mesh]
for {set chain 0} {$chain < $mesh_chains} {incr chain} {
    set first [expr {$chain * $count / $mesh_chains}]
    set last [expr {($chain + 1) * $count / $mesh_chains - 1}]
    set slice [location_order [lrange $mesh $first $last] $band]
    stitch $block $chain $slice
    record_chain $chain clk_mesh $slice
    puts "scan chain $chain: [llength $slice] mesh flops"
}
stitch $block $mesh_chains $fabric
record_chain $mesh_chains clk_fabric $fabric
if {[info exists ::env(CHAINS)]} {
    set file [open $::env(CHAINS) w]
    puts $file [join $chain_lines \n]
    close $file
}
puts "scan chain $mesh_chains: [llength $fabric] fabric flops"

# drop the tie cells and buffers that only held the scan outputs low, but no kept spare
set dropped 1
while {$dropped} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
}

set stitched [expr {[llength $mesh] + [llength $fabric]}]
set unstitched 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched} {
    error "$unstitched scan flops are on no chain"
}
