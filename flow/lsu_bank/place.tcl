source flow/lsu_bank/setup.tcl
set step $::env(PLACE_STEP)

if {$step eq "global"} {
  read_db $build/floorplan.odb
} else {
  read_db $build/scan.odb
}
read_timing_libraries slow
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$step eq "global"} {
  global_placement -timing_driven -density $place_density

  # port buffers, then slew, load and fanout repair (scan_en gets its tree here)
  estimate_parasitics -placement
  buffer_ports

  # The reset's port buffer is kept out of later repairs. Setup repair takes it out as a plain
  # buffer otherwise, which leaves the port on a gate and a hold buffer.
  set reset_loads [get_pins -of_objects [get_nets rst_n] -filter "direction == input"]
  if {[llength $reset_loads] != 1 || ![string match BUF* [get_property [get_cells -of_objects $reset_loads] ref_name]]} {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net rst_n -buffer_name reset_port_buffer
    set reset_loads [get_pins -of_objects [get_nets rst_n] -filter "direction == input"]
  }
  set_dont_touch [get_cells -of_objects $reset_loads]
  set_dont_touch [get_nets rst_n]
  puts "reset port buffer: [get_full_name [get_cells -of_objects $reset_loads]]"
  repair_design
  global_connect

  check_macros
  check_supplies 0
  check_constraints
  report_utilization
  write_db $build/gplace.odb
  write_def $build/gplace.def
  write_verilog $build/gplace.v
} else {
  detailed_placement
  improve_placement
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  global_connect
  check_placement -verbose
  check_supplies 1

  # slow corner, ideal clock, with derates and uncertainty from the constraints
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -format end -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_utilization
  write_db $build/place.odb
  write_def $build/place.def
  write_verilog $build/place.v
}
