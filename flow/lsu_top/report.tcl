# timing of the final layout on its extracted parasitics (flow/extract.tcl), read into each corner
source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
}

# the port budgets' reference register is chosen on the extracted wires
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_utilization
