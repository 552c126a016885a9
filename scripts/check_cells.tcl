source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] floorplan_targets.tcl]

require_env DEF

read_kit_lefs
read_def $::env(DEF)

# cells by threshold voltage, taps and fill left out
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        fail "cell %s is a %s, of no known threshold voltage" [plain_name [$inst getName]] [$master getName]
        continue
    }
    dict incr counts $vt
    incr cells
}
if {!$cells} {
    fail "no standard cell in %s" $::env(DEF)
    finish
}
foreach {vt name} {R RVT L LVT SL SLVT} {
    report "%-5s %7d cells, %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $target(slvt_share)} {
    fail "SLVT is %.1f%% of %d cells, over %.0f%%" $share $cells $target(slvt_share)
}

finish
