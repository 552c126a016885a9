source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)

write_verilog $::env(NETLIST)

# a copy without the scan outputs, which the RTL ties low, for the equivalence check
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(FUNCTIONAL_NETLIST)
