source constraints/lsu_top/ports.sdc

# chain outputs, read by the tester on the core clock
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# test_mode bypasses the reset synchronizers, so the tester drives each reset on its own clock
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_input_delay {*}$tap -max [expr {0.40 * $tap_period}] [get_ports trst_n]
set_input_delay {*}$tap -min 0 [get_ports trst_n]

# tck stays asynchronous to the tester clock, so the BIST synchronizer paths are bounded to one period without a hold check
set_max_delay 10000 -from [get_clocks tck] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 10000 -from [get_clocks clk] -to [get_clocks tck] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
