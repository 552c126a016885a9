set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# libraries of every Vt, at the slow corner unless CORNERS names more
# The macro has a typical view only, which stands in at every corner.
set corners slow
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
set corner_process {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get $corner_process $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                           AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                           SEQ_${vt}_${process}_nldm_220123.lib] {
            read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty {*}$scope $platform/lib/NLDM/fakeregfile_32x46.lib
}

# scan cells come in by the swap only, and DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDF* ICG* DHL* DLL* DFFASRHQN*}

# tool hooks
# Without them, trunk nets take the design's layers, the tree builder keeps its own limits and the routed layout is not repaired.
proc keep_on_layers {layers nets} {}
proc tree_slew_limit {slew} {}
proc tree_skew_limit {skew} {}
proc repair_routed {setup_margin hold_margin rules} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc read_constraints {} {
    # scan_en stays free in the flow, so that scan paths get hold repair and scan_en gets its buffer tree
    set ::scan_en_free 1
    read_sdc $::env(SDC)

    # Sign-off holds scan_en constant in both modes, so paths from the port itself are never timed there. Left free here, its mesh-clock budget would meet the fabric registers across the crossing bound.
    set_false_path -from [get_ports scan_en]
    source $::platform/setRC.tcl
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    lsort -dictionary $names
}

proc macros_of {prefix} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string match $prefix* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    lmap name [lsort -dictionary $names] { $block findInst $name }
}

proc report_corners {} {
    report_tns -max -digits 1
    report_tns -min -digits 1
    foreach corner $::corners {
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
            set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
            puts [format "%s corner: worst %s slack %.1f ps" $corner $check $worst]
        }
    }
}
