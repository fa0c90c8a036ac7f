set inputs [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]

# the top's last repeater and the wire to it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port is registered inside, so the top's wires take 60% of the period
set input_budget [expr {0.60 * $period}]
set output_budget [expr {0.60 * $period}]

# line requests and flush
set_input_delay {*}$outside -max $input_budget [get_ports {lreq_valid lreq_line* lreq_mask* lreq_word* lreq_flush}]
set_input_delay {*}$outside -min 0 [get_ports {lreq_valid lreq_line* lreq_mask* lreq_word* lreq_flush}]
set_output_delay {*}$outside -max $output_budget [get_ports {lreq_credit lreq_rst_done}]
set_output_delay {*}$outside -min 0 [get_ports {lreq_credit lreq_rst_done}]

# line-beats
set_input_delay {*}$outside -max $input_budget [get_ports lbeat_pull]
set_input_delay {*}$outside -min 0 [get_ports lbeat_pull]
set_output_delay {*}$outside -max $output_budget [get_ports {lbeat_ready lbeat_valid lbeat_half lbeat_data* lbeat_mask* lbeat_nonres*}]
set_output_delay {*}$outside -min 0 [get_ports {lbeat_ready lbeat_valid lbeat_half lbeat_data* lbeat_mask* lbeat_nonres*}]

# fetches and fills
set_input_delay {*}$outside -max $input_budget [get_ports {fetch_credit fill_valid fill_id* fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fetch_credit fill_valid fill_id* fill_data*}]
set_output_delay {*}$outside -max $output_budget [get_ports {fetch_valid fetch_addr* fetch_id*}]
set_output_delay {*}$outside -min 0 [get_ports {fetch_valid fetch_addr* fetch_id*}]

# reset and memory test bus
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n bist_en bist_valid bist_write bist_addr* bist_pattern bist_clear}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_en bist_valid bist_write bist_addr* bist_pattern bist_clear}]
set_output_delay {*}$outside -max $output_budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]

# scan and test
set_input_delay {*}$outside -max $input_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The lockup latch at each chain input is open while clk is high and closes at its falling edge, so the top's
# wires to scan_in take 35% of the period, and the port buffer, the latch's setup and the wire inside fit in the rest.
set scan_in_budget [expr {0.35 * $period}]
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
