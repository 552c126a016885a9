lassign $argv out_dir top sdc parameters
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# slow corner, every Vt, macro view last since the first library sets the units
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
lappend libraries $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty {*}$libraries

# DFFHQx4 has no scan twin, and scan cells come in only by the later swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDF* DHL* DLL* DFFASRHQN*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_32x46.lef

set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources

# registers as written, for equivalence against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# synchronizers stay modules of their own, so that layout can find them and keep them out of the scan chains
set_keep_hierarchy cdu_sync cdu_reset_sync

read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist -flat $out_dir/$top.v

# figures for the runs table
set cells 0
set registers 0
set slvt 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr registers
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set summary [open $out_dir/summary.txt w]
puts $summary "cells $cells"
puts $summary "registers $registers"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "macros $macros"
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "slvt_pct %.1f" $slvt_share]
close $summary
if {$slvt_share > 32.0} {
    error [format "SLVT cells are %.1f%%, above the cap of 32%%" $slvt_share]
}

write_netlist $out_dir/hierarchy.v
set netlist [open $out_dir/hierarchy.v]
set synchronizers [open $out_dir/synchronizers.txt w]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(cdu_sync|cdu_reset_sync)(\$\S*)?\s+\\?(\S+)\s*\(} $line -> module variant instance]} {
        puts $synchronizers "$module $instance"
    }
}
close $netlist
close $synchronizers
file delete $out_dir/hierarchy.v
