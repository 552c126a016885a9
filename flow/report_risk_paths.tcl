source [file join [file dirname [info script]] setup.tcl]
read_db $::env(IN)
read_spef $::env(SPEF)

# functional constraints with scan_en held, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc found {what objects} {
    if {![llength $objects]} {
        error "no $what in the design"
    }
    return $objects
}

# named risks
set macros [found "directory macros" [get_cells u_bank*.u_way*.u_macro]]
set tag_compares [found "tag compare registers" [get_cells {u_bank*.s4_match* u_bank*.s4_bad*}]]
set snoop_addresses [found "snoop address registers" [get_cells u_snoop_if.s1_mshr_addr*]]
set entry_hits [found "MSHR hit registers" [get_cells u_mshr.s3_match*]]
set thread_state [found "thread state registers" [get_cells {u_resolver.state[* u_resolver.pcycle[* u_resolver.doom_cause[*}]]
set responses [found "response registers" [get_cells u_snoop_if.snp_rsp_*]]
set response_pins [found "response pins" [get_ports snp*_rsp_*]]
set l2_inputs [found "L2 inputs" [get_ports l2_* -filter "direction == input"]]
set l2_outputs [found "L2 outputs" [get_ports l2_* -filter "direction == output"]]

set risks [list \
    "macro read" $macros $tag_compares \
    "snoop address" $snoop_addresses $entry_hits \
    "resolver state" $thread_state $thread_state \
    "snoop response" $responses $response_pins \
    "L2 inputs" $l2_inputs {} \
    "L2 outputs" {} $l2_outputs]

# worst path of each
set worst {}
foreach {risk from to} $risks {
    set filters {}
    if {[llength $from]} {
        lappend filters -from $from
    }
    if {[llength $to]} {
        lappend filters -to $to
    }
    set paths [find_timing_paths -path_delay max {*}$filters -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no timed path for $risk"
    }
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    set path [lindex $ranked 0 1]
    lappend worst $risk $filters $path
}

puts "parasitics $::env(SPEF)"
report_worst_slack -max -digits 1
puts ""

set rows [list [list risk startpoint endpoint "slack (ps)" "data arrival (ps)"]]
foreach {risk filters path} $worst {
    lappend rows [list $risk [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.1f [get_property $path slack]] [format %.1f [get_property $path arrival]]]
}
set widths {}
foreach column {0 1 2 3 4} {
    lappend widths [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row $column] }]]
}
foreach row $rows {
    puts [format "%-*s  %-*s  %-*s  %*s  %*s" {*}[concat {*}[lmap width $widths cell $row { list $width $cell }]]]
}

foreach {risk filters path} $worst {
    puts "\nworst path: $risk"
    set from [expr {[lindex $filters 0] eq "-from" ? [lrange $filters 0 1] : {}}]
    report_checks -path_delay max {*}$from -to [get_property $path endpoint] -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
