source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_constraints
set_dont_use $dont_use_cells

# l2 registers mid-strip
# The L2 bus is on the western quarter here and moves to the eastern quarter in the floorplan revision, so the registers next to its pins are held in a band about the die's centre line, where their wires are alike in both revisions.
proc l2_registers {} {
    set found {}
    set seen {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match l2_* [$bterm getName]]} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen $forward,[$net getName]]} continue
            dict set seen $forward,[$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    dict values $found
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_band [expr {round([expr {[info exists ::env(L2_BAND_HALF_WIDTH)] ? $::env(L2_BAND_HALF_WIDTH) : 10.0}] * $unit)}]
set region [odb::dbRegion_create $block l2_registers]
odb::dbBox_create $region [expr {$centre - $half_band}] [$core yMin] [expr {$centre + $half_band}] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region l2_registers]
set l2_registers [l2_registers]
foreach inst $l2_registers {
    $group addInst $inst
}
puts [format "l2 registers: %d held within %.1f um of the centre line" [llength $l2_registers] [expr {$half_band / double($unit)}]]

# The registers are drawn towards the pins of the base's L2 bus, so they pile up at the band's west edge, and every
# wire into them crosses that one column. A density limit over the edge's first um (L2_BAND_EDGE, width in um and
# percent) spreads them into the band. It serves global placement alone, since the tree's taps may later stand there.
set edge_blockages {}
if {[info exists ::env(L2_BAND_EDGE)] && $::env(L2_BAND_EDGE) ne ""} {
    lassign $::env(L2_BAND_EDGE) edge_width edge_density
    set west [expr {($centre - $half_band) / double($unit)}]
    set before [$block getBlockages]
    create_blockage -region [list $west [expr {[$core yMin] / double($unit)}] [expr {$west + $edge_width}] \
        [expr {[$core yMax] / double($unit)}]] -max_density $edge_density
    set edge_blockages [lmap blockage [$block getBlockages] { expr {$blockage in $before ? [continue] : $blockage} }]
    puts [format "l2 band: density at most %s%% over x %.2f to %.2f um" $edge_density $west [expr {$west + $edge_width}]]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}

# spare clusters, ahead of the stitching that takes their flops
if {[info exists ::env(SPARE_PITCH)]} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# input buffers
# Sign-off asks for a buffer at every switching input that meets logic or a synchronizer. Most inputs end on their scan register at the edge alone and keep the bare wire.
set registers {}
foreach register [all_registers -cells] {
    if {[llength [get_pins -quiet [get_full_name $register]/SE]]} {
        dict set registers [get_full_name $register] 1
    }
}
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set logic [lmap pin $loads { expr {[dict exists $registers [get_full_name [get_property $pin instance]]] ? [continue] : $pin} }]
    if {![llength $logic]} continue
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name input_buffer -net_name input \
        -location [list [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]]
}

# electrical repair, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(OUT)
write_def $::env(DEF)
