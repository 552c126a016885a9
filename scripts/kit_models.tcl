lassign $argv out
set directory $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
# The kit models the RVT cells alone, and each of its files repeats the same primitives. The models are written once for each threshold voltage, and every primitive once.
set primitives [dict create]
set modules ""
foreach path [concat [lsort [glob $directory/asap7sc7p5t_*_RVT_TT_*.v]] [list $directory/empty.v]] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach block [regexp -all -inline {primitive\s+?\w+.*?endprimitive} $text] {
        regexp {primitive\s+(\w+)} $block -> name
        dict set primitives $name $block
    }
    regsub -all {primitive\s+?\w+.*?endprimitive} $text {} text
    append modules $text \n
}
set file [open $out w]
puts $file [join [dict values $primitives] \n\n]
foreach vt {R L SL} {
    puts $file [regsub -all {_ASAP7_75t_R\M} $modules _ASAP7_75t_$vt]
}
close $file
