set_thread_count 4
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

source flow/lib/libraries.tcl
source flow/lib/checks.tcl

# kit, memories and the bank's abstract
read_physical_libraries
read_lef $::env(BANK_LEF)

# each corner takes the bank's view written for it alone
proc read_top_timing {corners} {
    read_timing_libraries $corners
    foreach corner $corners {
        set view $::env(BANK_VIEWS)/lsu_bank_$corner.lib
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

# routing: partitions own M1 to M6, the top crosses them on M7
set signal_layers M2-M7
set clock_layers M4-M7
