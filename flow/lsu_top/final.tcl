source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

# the router's patches go with extraction, so the layout is written first
write_def $results/final.def
write_verilog $results/final.v
write_db $results/final.odb

# One extraction, read back into each corner, or the fast corner keeps estimated wires. The extractor
# refuses a layout with shorts or opens; the parasitics are then extracted with the faults allowed, and
# the log says so, since the nets at the faults are priced as drawn.
file delete -force $results/final.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "extraction refused: $message"
    extract_allowing_faults $platform/rcx_patterns.rules
    puts "extraction refused: parasitics extracted with the layout's faults allowed"
}
write_spef $results/final.spef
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
