set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# memories with a typical view alone get twice the margin
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# request and return, core clock
set core [at_mean_arrival clk]
set core_period [get_property [get_clocks clk] period]
set request [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports -filter "direction == output" req_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" req_*]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports ret_*]
set_output_delay {*}$core -min 0 [get_ports ret_*]

# l1 request and response, core clock
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports -filter "direction == input" l1_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" l1_*]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports -filter "direction == output" l1_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" l1_*]

# scan chain inputs, core clock
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]

# register ring
set ring [at_mean_arrival ring_clk]
set ring_period [get_property [get_clocks ring_clk] period]
set_input_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max [expr {0.40 * $ring_period}] [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# test access port
set tap [at_mean_arrival tck]
set tap_period [get_property [get_clocks tck] period]
set_input_delay {*}$tap -max [expr {0.40 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [expr {0.40 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]
