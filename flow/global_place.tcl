source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_constraints
set_dont_use $dont_use_cells

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] scan_stitch.tcl]

# input buffers
# Sign-off asks for a buffer at every switching input that meets logic or a synchronizer. Most inputs end on their scan register at the edge alone and keep the bare wire.
set registers {}
foreach register [all_registers -cells] {
    if {[llength [get_pins -quiet [get_full_name $register]/SE]]} {
        dict set registers [get_full_name $register] 1
    }
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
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
