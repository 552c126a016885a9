set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# slow corner, every Vt
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# scan cells come in by the swap only, and DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDF* ICG* DHL* DLL* DFFASRHQN*}

proc read_constraints {} {
    # scan_en stays free in the flow, so that scan paths get hold repair and scan_en gets its buffer tree
    set ::scan_en_free 1
    read_sdc $::env(SDC)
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
