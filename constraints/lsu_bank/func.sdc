set period 909
source [file join [file dirname [info script]] clock.sdc]

# functional logic drives the flip-flops and clock gates
set_case_analysis 0 [get_ports test_mode]
# flip-flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
