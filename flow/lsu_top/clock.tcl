source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree reaches the partitions' clock pins ahead of the top's registers by the partitions'
# inner insertion delay, which the builder reads from their timing views.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# Hold is repaired once more under the shift constraints, where test_mode opens the clock gates
# and clk and ring_clk are timed together.
read_sdc constraints/lsu_top/shift.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# The reset pins reach the synchronizers' asynchronous inputs, which must meet the core period in the
# functional modes, so their removal in shift is not mended with delay cells here.
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]
repair_timing -hold -hold_margin 10
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

move_off_partitions
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_utilization
write_db $results/clock.odb
