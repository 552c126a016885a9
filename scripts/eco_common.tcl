source [file join [file dirname [info script]] check_common.tcl]

# The floorplan revision plans the L2 bus on the eastern quarter of the south edge.
set ::env(L2_QUARTER) east
source [file join [file dirname [info script]] floorplan_targets.tcl]

# floorplan revision
set target(moved_pins) {l2_*}
set target(changed_share) 4.0

# OpenROAD holds one layout at a time, so the chip of the last one is removed before the next is read.
proc read_layout {path} {
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_def $path
    return [ord::get_db_block]
}
