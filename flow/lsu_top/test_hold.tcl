# Hold in the scan modes, in a session of its own: constraints read into one session add up, and the
# functional ones would leave the paths between ring_clk and clk untimed for hold (run top-5 repaired 11
# ends here and sign-off then found 81 missing by up to 759 ps in shift and capture).
source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/clock_func.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_sdc constraints/lsu_top/shift.sdc
set_propagated_clock [all_clocks]

# Here test_mode opens the clock gates, clk and ring_clk are timed together, and the resets are released
# on the tester's clock, so removal at the synchronizers is checked too.
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
repair_timing -hold -hold_margin 10

move_off_partitions
join_fences
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_utilization
write_db $results/clock.odb
