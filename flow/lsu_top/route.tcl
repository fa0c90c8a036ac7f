source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies 1

# global route, then repair on its wires
global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Design repair leaves the nets of ports under case analysis alone, so the scan_en and test_mode
# trees are repaired once more with the case analysis lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fill goes in ahead of the detailed route, since decaps added later can break spacing to wires
set fill_cells {}
foreach flavour $threshold_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_supplies 1

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# The kit's technology file has no antenna rules and its library no diode, so this only confirms that nothing is found.
check_antennas

write_db $results/route.odb
