yosys -import
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                       AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group
    }
}
write_verilog -noattr $::env(OUT)

# taps, fill and decap have no function and no pins but supplies
set models [open $::env(OUT) a]
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    set file [open $lef]
    foreach {match name} [regexp -all -inline -line {^MACRO\s+((?:TAPCELL|FILLER|DECAP)\S*)} [read $file]] {
        puts $models "module $name ();\nendmodule\n"
    }
    close $file
}
close $models
