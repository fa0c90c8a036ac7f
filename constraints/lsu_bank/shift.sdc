set period 10000
source [file join [file dirname [info script]] clock.sdc]

# the tester holds the scan configuration
set_case_analysis 1 [get_ports test_mode]
# flip-flops take the chain
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
