source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap flops for scan flops
# The kit's scan flop has the plain flop's D, CLK and QN pins, so each one keeps its name and nets and gains SE on scan_en. SI stays open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [scan_candidates] {
    set name [$inst getName]
    set scan [$db findMaster [scan_master [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops, [llength $synchronizers] synchronizers left out"

write_db $::env(OUT)
