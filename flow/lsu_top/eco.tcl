# Timing repair on the routed wires, as a step of its own between the detailed route and the final layout:
# each round repairs on extracted parasitics, routes what changed and extracts again, and a round that
# loses is taken back. The router's leftover markers are mended before and after.
source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

# The port budgets count from the register nearest the tree's mean arrival, which the constraints pick when
# they are read. Read ahead of any parasitics, they picked one about 130 ps late on the layout of run top-11,
# where this stage had padded ret_data[221] with 7 more hold buffers, so the wires are extracted first.
extract_allowing_faults $platform/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8

set left [mend_route]
puts "eco: $left router markers left before the repair"

set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
# A few markers that the router could not mend would stop the extraction, and with it the repair, so
# its extractions allow them; the final stage extracts again and says whether the layout had faults.
# Hold goes first, in rounds of its own. On run top-7 each combined round put in some 7,000 setup buffers
# that the router could not place clean, and the hold repair was undone with them. A setup aim far below
# the worst slack leaves setup alone here.
repair_routed_wires 2 -2000 10 $platform/rcx_patterns.rules $route_args
repair_routed_wires 3 0 5 $platform/rcx_patterns.rules $route_args

set left [mend_route]
puts "eco: $left router markers left after the repair"
drt::check_drc -output_file $results/eco_drc.rpt
check_placement -verbose
global_connect
check_supplies 1

write_db $results/eco.odb
