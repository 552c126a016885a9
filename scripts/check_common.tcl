set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

# kind is file, directory, output or value
proc require_env {name {kind file}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
    foreach path $::env($name) {
        switch $kind {
            file {
                if {![file isfile $path] || ![file readable $path]} {
                    puts "FAIL: $name $path can't be read"
                    exit 1
                }
            }
            directory {
                if {![file isdirectory $path]} {
                    puts "FAIL: $name $path is not a directory"
                    exit 1
                }
            }
            output {
                file mkdir $path
            }
        }
    }
}

proc report {format args} {
    puts [format $format {*}$args]
}

proc fail {format args} {
    puts "FAIL: [format $format {*}$args]"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "$::failures failed"
        exit 1
    }
    puts "passed"
    exit 0
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc physical_only {master} {
    expr {[string match CORE_WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]
          || [string match CORE_SPACER [$master getType]]
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeregfile_32x46.lef
}

# corner is SS, TT or FF
proc read_kit_libraries {corner} {
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                           AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $::platform/lib/NLDM/asap7sc7p5t_$group
        }
        set sequential [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib*]
        if {[llength $sequential] != 1} {
            error "no single sequential library for $vt $corner: $sequential"
        }
        read_liberty [lindex $sequential 0]
    }
    read_liberty $::platform/lib/NLDM/fakeregfile_32x46.lib
}
