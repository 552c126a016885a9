source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 follow the rows, and the kit's M5 and M6 straps carry them to the mesh of M8 and M9, whose straps become the block's supply pins. M5 joins M8 by via stacks alone, so M7 stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 carries the macro rows' current sideways to the M9 straps that the bumps feed, up to 25 um away, and each M8 strap is a row of stacks down to M5. It keeps the pitch of M6, so that every stack finds its M6 pad clear of the other net's M6 straps, and the 1.1 um gap between its straps meets the 1 um that the LEF asks of wires this long.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks from M5 to M8 keep M6 at its minimum width and spread their cuts to 114 nm, because the deck limits the width of M6 across the M8 strap and the spacing of V6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -min_width_layers {M6}

# The default vias stand too close for the deck, so V8 cuts are spread to 114 nm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# Each macro draws about 6 mA from its horizontal M4 rails, so its own M5 straps, six of each net over its width, take the place of the core's there. They stay 0.12 um wide with single V5 and V6 cuts in their stacks, because wider straps get vias whose M4 pads are 96 nm tall, an even multiple of the minimum width that the deck forbids. The core's straps end at the macro's own edge, since a halo of 1 um left the rails beside the macros without vias up.
# A layout may set the straps closer (MACRO_STRAP_PITCH and MACRO_STRAP_SPACING) for more stacks under each macro.
set macro_strap_pitch [expr {[info exists ::env(MACRO_STRAP_PITCH)] ? $::env(MACRO_STRAP_PITCH) : 1.0}]
set macro_strap_spacing [expr {[info exists ::env(MACRO_STRAP_SPACING)] ? $::env(MACRO_STRAP_SPACING) : 0.3}]
set macro_strap_offset [expr {[info exists ::env(MACRO_STRAP_OFFSET)] ? $::env(MACRO_STRAP_OFFSET) : 0.3}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing $macro_strap_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -min_width_layers {M6}

pdngen

# M7 pads of the stacks
# The kit's rule for V7 arrays gives M7 no enclosure, so the column of cuts in each stack fills its M7 pad exactly and the deck flags the end cuts (V7.M7.EN.1). Each pad is drawn again 11 nm longer at both ends.
set m7 [[ord::get_db_tech] findLayer M7]
set reach [expr {round(0.011 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        set pads {}
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || [$via getBottomLayer] ne $m7} continue
            foreach shape [$box getViaBoxes] {
                if {[$shape getTechLayer] eq $m7} {
                    lappend pads [list [$shape xMin] [expr {[$shape yMin] - $reach}] [$shape xMax] [expr {[$shape yMax] + $reach}]]
                }
            }
        }
        foreach pad $pads {
            odb::dbSBox_create $swire $m7 {*}$pad STRIPE
        }
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(OUT)
