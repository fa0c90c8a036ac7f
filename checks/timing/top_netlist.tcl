source flow/lib/libraries.tcl

read_db $::env(TOP_DB)
read_timing_libraries slow
read_liberty $::env(BANK_LIB)
source $platform_dir/setRC.tcl

write_verilog $::env(NETLIST_OUT)

# placement estimates stand in for the top's extraction until it is routed
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
