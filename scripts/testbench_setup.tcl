lassign $argv netlist_path top out_dir chains_path
file mkdir $out_dir

# port declarations of the top module
set netlist [open $netlist_path]
set in_top 0
set ports {}
while {[gets $netlist line] >= 0} {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} {
        set in_top 1
        continue
    }
    if {!$in_top} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);} $line -> direction range names]} {
        foreach name [split $names ,] {
            lappend ports [list $direction [string map {{ } {}} $range] [string trim $name]]
        }
    }
}
close $netlist
if {![llength $ports]} {
    puts stderr "FAIL: no port of module $top in $netlist_path"
    exit 1
}
# inputs idle, with every ready held high
set file [open $out_dir/ports.svh w]
foreach port $ports {
    lassign $port direction range name
    if {$direction eq "output"} {
        puts $file "wire $range $name;"
    } elseif {[string match *ready $name]} {
        puts $file "logic $range $name = '1;"
    } else {
        puts $file "logic $range $name = '0;"
    }
}
close $file

# control outputs, which must never be unknown once out of reset
set controls 0
set file [open $out_dir/controls.svh w]
foreach port $ports {
    lassign $port direction range name
    if {$direction ne "output"} continue
    foreach pattern {*_valid *_ready *_nack ahb_hreadyout ahb_hresp} {
        if {[string match $pattern $name]} {
            puts $file "if (\$isunknown($name)) begin"
            puts $file "  if (unknown < 20) \$display(\"FAIL: %s: $name is %b\", when, $name);"
            puts $file "  unknown++;"
            puts $file "end"
            incr controls
            break
        }
    }
}
puts $file "checked = $controls;"
close $file
if {!$controls} {
    puts stderr "FAIL: module $top has no control output"
    exit 1
}
if {$chains_path eq ""} {
    exit 0
}

# chains: number, clock, length, inversions, then the flops in shift order
set file [open $chains_path]
set lengths {}
set inversions {}
set clocks {}
set expected 0
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[catch {lassign $line chain clock length inverts}] || ![string is integer -strict $chain]
        || ![string is integer -strict $length] || $inverts ni {0 1} || $chain != $expected} {
        puts stderr "FAIL: line [expr {$expected + 1}] of $chains_path can't be read: [string range $line 0 80]"
        exit 1
    }
    if {[llength $line] != 4 && [llength $line] != $length + 4} {
        puts stderr "FAIL: chain $chain lists [expr {[llength $line] - 4}] flops for a length of $length"
        exit 1
    }
    lappend lengths $length
    lappend inversions $inverts
    lappend clocks "\"$clock\""
    incr expected
}
close $file
if {!$expected} {
    puts stderr "FAIL: no chain in $chains_path"
    exit 1
}
set file [open $out_dir/chains.svh w]
puts $file "localparam int CHAINS = $expected;"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
puts $file "localparam string CLOCK \[CHAINS\] = '{[join $clocks {, }]};"
close $file
