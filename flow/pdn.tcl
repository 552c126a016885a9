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
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stacks from M5 to M8 keep M6 at its minimum width and spread their cuts to 114 nm, because the deck limits the width of M6 across the M8 strap and the spacing of V6. M7 keeps its full pad, which V7 needs for its enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -min_width_layers {M6}

# The default vias stand too close for the deck, so V8 cuts are spread to 114 nm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The core's M5 straps run over the macros, whose rails are horizontal on M4, and are joined to them here.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(OUT)
