foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Only cells, macros and the clock tree's wires are drawn, so the grid and the signal wires are dropped from this session's copy. Nets on the cells of KEEP_CELLS or the ports of KEEP_PORTS keep their wires too.
set block [ord::get_db_block]
set kept {}
foreach pattern [expr {[info exists ::env(KEEP_PORTS)] ? $::env(KEEP_PORTS) : ""}] {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            dict set kept [[$bterm getNet] getName] 1
        }
    }
}
foreach pattern [expr {[info exists ::env(KEEP_CELLS)] ? $::env(KEEP_CELLS) : ""}] {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set kept [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[dict exists $kept [$net getName]]} continue
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -resolution 0.25 $::env(IMAGE)
