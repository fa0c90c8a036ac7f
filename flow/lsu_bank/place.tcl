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
