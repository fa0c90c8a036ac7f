source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies 1

# the detailed route is most of the top's run time
set_thread_count 8

global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
write_guides $results/route.guide

# No repair runs on the global route: repair_design there had not passed its first round after
# 17 minutes, so the misses that the global route shows are left to the records.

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
