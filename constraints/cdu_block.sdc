# uncertainty
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The directory macro comes with a typical view only, so its arcs carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival clk_mesh]
set fabric [at_mean_arrival clk_fabric]

proc budget {reference period share names} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $names] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set delay [expr {$share * $period}]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -min 0 $inputs
        set_input_delay {*}$reference -max $delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -min 0 $outputs
        set_output_delay {*}$reference -max $delay $outputs
    }
}

# snoop channels
budget $mesh $mesh_period $snoop_share {snp0_* snp1_*}

# core port
budget $mesh $mesh_period $core_share {core_*}

# l2 request and fill bus
budget $mesh $mesh_period $l2_share {l2_*}

# ahb slave
budget $fabric $fabric_period $ahb_share {ahb_*}

# core id strap, static but timed as a mesh input
budget $mesh $mesh_period $other_share {strap_core_id}

# scan ports, chains 0 to 14 on the mesh clock and chain 15 on the fabric clock
set mesh_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend mesh_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
budget $mesh $mesh_period $other_share [concat scan_en $mesh_chains]
budget $fabric $fabric_period $other_share {scan_in[15] scan_out[15]}

# resets
# Their delay outside counts from the ideal clock edge, not from the mean arrival, because the bound below ignores clock latency and a reference pin would add the tree's latency to the launch alone.
budget [list -clock clk_mesh] $mesh_period $other_share {rst_mesh_n}
budget [list -clock clk_fabric] $fabric_period $other_share {rst_fabric_n}

# rst_mesh_n and rst_fabric_n are asynchronous at the pins and reach only the first stage of their own reset synchronizer. Each is bounded to one period of its domain, and has no hold check because the pin keeps no phase to either clock.
set_max_delay -ignore_clock_latency $mesh_period -from [get_ports rst_mesh_n]
set_false_path -hold -from [get_ports rst_mesh_n]
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]

# clock crossings
# The register handshake holds its data while one request is in flight, and the far side reads it only after two synchronizer stages. Each direction is bounded to one mesh period, well inside that window, and has no hold check because the clocks keep no fixed phase.
set_max_delay -ignore_clock_latency $mesh_period -from [get_clocks clk_fabric] -to [get_clocks clk_mesh]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_mesh]
set_max_delay -ignore_clock_latency $mesh_period -from [get_clocks clk_mesh] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks clk_fabric]
