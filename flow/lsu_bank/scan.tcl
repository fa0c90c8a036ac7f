source flow/lsu_bank/setup.tcl

read_db $build/gplace.odb
read_timing_libraries slow
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/lib/scan_stitch.tcl
global_connect

# the returns to the scan_out pins are the long wires of the chains
estimate_parasitics -placement
repair_design

check_supplies 0
check_constraints
report_utilization
write_db $build/scan.odb
write_verilog $build/scan.v
