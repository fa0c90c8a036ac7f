set_thread_count 4
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

source flow/lib/libraries.tcl
source flow/lib/checks.tcl

# kit, memories and the placed bank's abstract at the slow corner
read_physical_libraries
read_lef $::env(BANK_LEF)
read_timing_libraries slow
read_liberty $::env(BANK_LIB)

# routing: partitions own M1 to M6, the top crosses them on M7
set signal_layers M2-M7
set clock_layers M4-M7
