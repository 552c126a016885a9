# trunk nets held to their layers
proc keep_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# limits of the tree builder beyond OpenROAD's options
proc tree_slew_limit {slew} {
    list -max_slew $slew
}

proc tree_skew_limit {skew} {
    list -max_skew $skew
}

# repair on the extracted layout, routing and extracting again
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
