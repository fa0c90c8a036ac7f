# clk and ring_clk come from one 100 MHz tester clock, so they share a waveform and are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]

# shift path through the scan muxes, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/lsu_top/test.sdc
