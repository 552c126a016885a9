# A session with the GUI stays open after an error in its script, so every error ends it with status 1.
if {[catch {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
    set block [ord::get_db_block]

    # The heat map needs a global route in this session, so the nets without wires are routed again here, around the wiring of all others, with the layout's adjustments.
    set_routing_layers -signal M2-M7 -clock M2-M7
    set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
    set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
    set_global_routing_layer_adjustment M4 $::env(ROUTE_ADJUST_M4)
    global_route -allow_congestion

    # overflow of the layout's own route, as markers
    # The layout writes no report when its route has no overflow.
    if {[file exists $::env(CONGESTION)] && [file size $::env(CONGESTION)]} {
        gui::select_marker_category [odb::dbMarkerCategory_fromTR [$block getChip] "overflow of the layout's global route" $::env(CONGESTION)]
    }

    # south band, up to a few microns into the macro row
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set macro_bottom [$die yMax]
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
        }
    }
    set area [list [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
        [expr {[$die xMax] / double($unit)}] [expr {$macro_bottom / double($unit) + 4.0}]]

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    file delete $::env(IMAGE)
    save_image -resolution 0.16 -area $area $::env(IMAGE)
    if {![file exists $::env(IMAGE)]} {
        error "no image written to $::env(IMAGE)"
    }
} message]} {
    puts stderr $message
    exit 1
}
exit
