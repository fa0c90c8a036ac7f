source flow/lsu_bank/setup.tcl

read_db $build/clock.odb
read_timing_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# every SRAM pin must lie on an M4 track, or the router finds no way in
set block [ord::get_db_block]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
foreach inst [macro_instances] {
  set box [[$inst findITerm clk] getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch}]
  if {$offset} {
    error "[$inst getName] has its pins $offset nm off the M4 tracks"
  }
}
check_supplies 1

# global route, then repair on its wires
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Design repair leaves the nets of ports under case analysis alone, so the scan_en and test_mode
# trees are repaired once more with the case analysis lifted, after sizing has run on them.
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

# Signal wires stay off M1 and reach the cell pins by vias from M2. A router's M1 piece on a
# cell pin broke the kit's V0.M1.AUX.3 rule at the V0 below it.
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# The kit's technology file has no antenna rules and its library no diode, so this only confirms that nothing is found.
check_antennas

write_db $build/route.odb
