# outline
set target(aspect) 6.0
set target(aspect_tolerance) 0.02
set target(utilization) 50.0
set target(utilization_tolerance) 1.0

# Release 1.5 takes its outline (width and height in um) and its starting and placed utilization from the top level, in place of the aspect and utilization above.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
    set target(outline) $::env(FLOORPLAN_OUTLINE)
    set target(outline_tolerance) 0.001
    set target(utilization) [lindex [array get ::env FLOORPLAN_START] 1]
    set target(placed_utilization) [lindex [array get ::env FLOORPLAN_PLACED] 1]
    set target(placed_utilization_tolerance) 2.0
    # A placement has not yet grown by the clock tree and the repairs, so only the starting figure is held there.
    if {$target(placed_utilization) eq "none"} {
        unset target(placed_utilization)
    }
}

# macros
# Pins of the directory macro are on its west edge, so a pair is MY then R0 from west to east.
set target(macro_master) fakeregfile_32x46
set target(macro_banks) {u_bank0 u_bank1}
set target(macros_per_bank) 6
set target(macro_orientations) {R0 MY}
set target(macro_halo) 1.0

# pins, as edge and the share of the edge's length it may use
# The L2 bus moves to the eastern quarter in the floorplan revision, which sets L2_QUARTER to east.
if {[info exists ::env(L2_QUARTER)] && $::env(L2_QUARTER) eq "east"} {
    set l2_span {0.75 1.00}
} else {
    set l2_span {0.00 0.25}
}
set target(pins) [list \
    {core_*}          {north 0.00 1.00} \
    {snp0_* snp1_*}   {south 0.25 0.75} \
    {l2_*}            [concat south $l2_span] \
    {ahb_* clk_* rst_* scan_* strap_core_id*} {west 0.00 1.00} \
]
set target(pins_west_of) {snp0_* snp1_*}
set target(pins_in_order) {l2_req_* l2_fill_*}

# registers next to the l2 pins, as the largest distance from the die's centre line in um
set target(l2_register_reach) 30.0

# scan
set target(scan_chains) 16
set target(mesh_chains) {0 14}
set target(mesh_clock) clk_mesh
set target(fabric_chains) {15 15}
set target(fabric_clock) clk_fabric
set target(chain_balance) 1

# routing layers
set target(signal_layers) {M1 M7}
set target(supply_layers) {M8 M9}

# cells
set target(slvt_share) 32.0

# clock tree slew, ps, at the slow and typical corners and at every clock tree pin
set target(clock_slew) 60.0
