# steps that only this place-and-route tool has, under names that the flow's scripts use

# even out a built tree by slew alone
proc even_clock_tree {max_slew} {
    repair_clock_tree -max_slew $max_slew -no_timing
}

# mend the router's markers; returns how many are left
proc mend_route {} {
    return [finish_route]
}

# extraction that prices nets at shorts or opens as drawn instead of stopping
proc extract_allowing_faults {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# rounds of repair on extracted wires, each routed and extracted again, a losing round undone
proc repair_routed_wires {rounds setup_margin hold_margin rules route_args} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -allow_connection_faults] -route_args $route_args
}

# the instances of the registers (and ports) that the given ports reach, or that reach them, through logic
proc registers_from_ports {ports} {
    return [get_fanout -from $ports -endpoints_only -only_cells]
}
proc registers_to_ports {ports} {
    return [get_fanin -to $ports -startpoints_only -only_cells]
}
