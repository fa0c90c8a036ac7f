create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]

# scan logic held off in the functional modes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/lsu_top/ports.sdc

# The tester reads scan_out only in the scan modes. Here the chains return across the die from the last
# partition through the bypass multiplexers, so scan_out is timed against a tester clock of its own,
# asynchronous to the unit's clocks, in place of the core clock's budget.
create_clock -name scan_tester -period 10000
set_output_delay -clock scan_tester -max 4000 [get_ports scan_out*]
set_output_delay -clock scan_tester -min 0 [get_ports scan_out*]
# the tester clock shares no path with the core, ring or TAP clock
set_clock_groups -asynchronous -group [get_clocks scan_tester]

# A partition's chain input reaches only the lockup latch ahead of the SI pin of its first scan flip-flop,
# which scan_en holds on its D input here, so what the chains carry between partitions is never captured
# (the structure is checked on the netlists by checks/scan_paths.py).
set_false_path -from [get_clocks clk] -to [get_pins u_bank*/scan_in*]

# SCANCFG is written through the TAP only while the chains are idle, and its bypass selects settle long
# before the next shift, so it is bounded to four core periods instead of one.
set_max_delay 3636 -from [get_cells u_tap.scancfg*] -to [get_pins u_bank*/scan_in*] -ignore_clock_latency

# Each reset is asynchronous here and bounded to its clock's period. rst_n and ring_rst_n reach only their
# two-stage synchronizers, which time their release, so hold is not checked. trst_n also clears the TAP's own
# flops, which are on no scan chain, and its release is not timed either.
set_max_delay 909 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports ring_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay 40000 -from [get_ports trst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports trst_n]

# Register accesses cross between ring_clk and clk by a request and acknowledge handshake through two-stage synchronizers.
# The held address, data and read data are still for at least two core cycles before the synchronized side reads them,
# so these paths are bounded to two core periods and hold is not checked.
set_max_delay 1818 -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1818 -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# BIST start and status cross between tck and clk through synchronizers, bounded and without hold for the same reason
set_max_delay 909 -from [get_clocks tck] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 909 -from [get_clocks clk] -to [get_clocks tck] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
