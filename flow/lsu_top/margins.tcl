# A setup margin at the core clock's output ports, for timing over both levels. The port budgets count from
# the mean clock arrival at the registers. At the top alone that mean is the top's registers'; timed flat it
# takes in the partitions' registers too, about eight in nine of the unit's, which the partitions' clock
# alignment leaves a few picoseconds before the top's at the slow corner (flow/lsu_top/setup.tcl). Timed
# flat, every output path therefore loses that difference in setup: on run top-26 the flow's final report
# read setup +0.1 ps and the flat timing -15.6 ps at the slow corner, at the ret_data outputs. This stage
# times the outputs of the core clock against a budget MARGINS_SETUP ps tighter than the constraints', mends
# the paths that then miss by sizing and threshold swaps (the steps of the rounds of repair), repairs hold
# as the rounds do, and routes what changed. The repair aims every path MARGINS_CLEAR ps clear: aimed at
# zero, the route of this stage's changes and of the slew stage after it left the final layout 0.1 ps short
# of setup at u_arb.fill_valid[1], an L1 response input path. env REPAIR_IN and REPAIR_OUT name the layouts
# before and after.
#
# Input paths lose hold in the same way, by more at the fast corner: on run top-26 the L1 response inputs
# held 34.8 ps at the top alone and -9.9 ps flat. A hold margin there costs the setup of the same paths,
# which had 22.4 ps: a margin of 15 ps left the final layout 0.2 ps short of setup at the L1 fill
# registers, so the stage keeps to outputs.
source flow/lsu_top/setup.tcl
source tools/pnr_edit_hooks.tcl
read_top_timing {slow fast}
set in $::env(REPAIR_IN)
set out $::env(REPAIR_OUT)
set margin $::env(MARGINS_SETUP)
read_db $results/$in.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8
foreach corner {slow fast} {
    read_spef -corner $corner $results/$in.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc margins_report {when} {
    foreach corner {slow fast} {
        puts "margins: $when, corner $corner"
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
    report_tns -digits 1
    report_tns -min -digits 1
}

# the output ports of the core clock and their budgets, as in the constraints (constraints/lsu_top/ports.sdc)
set period [get_property [get_clocks clk] period]
set budgets [list \
    [get_ports -filter "direction == output" req_*] 0.50 \
    [get_ports ret_*] 0.50 \
    [get_ports -filter "direction == output" l1_*] 0.40]

# The reference register is chosen once, on these wires, as the constraints chose it when read, so that
# each budget set here replaces the constraints' own.
set core [at_mean_arrival clk]
proc outputs_budgets {core budgets period margin} {
    foreach {ports share} $budgets {
        set_output_delay {*}$core -max [expr {$share * $period + $margin}] $ports
    }
}

margins_report "before"
report_checks -path_delay max -to [get_ports ret_*] -format end -group_path_count 5 -digits 1
outputs_budgets $core $budgets $period $margin
puts "margins: setup budgets of the core clock's outputs tightened by $margin ps"
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 10 -digits 1
report_checks -path_delay max -to [get_ports ret_*] -digits 1

set block [ord::get_db_block]
remove_fillers
begin_edits
repair_timing -setup -setup_margin $::env(MARGINS_CLEAR) -sequence {size vt_swap swap}
repair_timing -hold -hold_margin 3 -max_buffer_percent 30
puts "margins: after the repair, tightened budgets"
report_tns -digits 1
report_checks -path_delay max -to [get_ports ret_*] -digits 1

# back to the constraints' budgets
outputs_budgets $core $budgets $period 0
margins_report "after the edits, changed nets estimated"

set result [route_edits {-bottom_routing_layer M2 -top_routing_layer M7}]
puts "margins: route $result"
set left [mend_route]
puts "margins: $left router markers left"

# fill as in the route stage
set fill_cells {}
foreach flavour $threshold_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_supplies 1
drt::check_drc -output_file $results/${out}_drc.rpt
check_placement -verbose

write_db $results/$out.odb
write_def $results/$out.def
