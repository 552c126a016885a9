foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Only cells, macros and the clock tree's wires are drawn, so the grid and the signal wires are dropped from this session's copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -resolution 0.25 $::env(IMAGE)
