source flow/lsu_bank/setup.tcl

read_physical_libraries
read_timing_libraries slow
read_verilog $build/synth.v
link_design $design
read_sdc $sdc
source $platform_dir/setRC.tcl

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# out-buffers along the north edge, pins facing the slot stage between them
set out_low [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *u_out_buffer.u_low.*]
set out_high [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *u_out_buffer.u_high.*]
place_macro -macro_name [get_full_name $out_low] -location {18.36 95.184} -orientation MY -exact
place_macro -macro_name [get_full_name $out_high] -location {91.62 95.184} -orientation R0 -exact

# in-buffer on the south edge, pins facing the fill and decompressor logic
set in_buffer [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *u_in_buffer.*]
place_macro -macro_name [get_full_name $in_buffer] -location {18.36 1.104} -orientation MY -exact

# metadata data and tag ways at the north-east corner, next to the line request pins
set meta_data [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
place_macro -macro_name [get_full_name $meta_data] -location {172.28 99.984} -orientation R0 -exact
set tag_top 97.824
foreach tag [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x28"] {get_full_name $cell}]] {
  set tag_top [expr {$tag_top - 6.0}]
  place_macro -macro_name $tag -location [list 174.37 $tag_top] -orientation R0 -exact
  set tag_top [expr {$tag_top - $macro_halo}]
}
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# rows stop a halo short of every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/lsu_bank/pdn.tcl

# line requests and line-beats north, fetches and fills south, clock and test west
set_io_pin_constraint -region top:126-188 -pin_names [get_ports {lreq_*}]
set_io_pin_constraint -region top:20-126 -pin_names [get_ports {lbeat_*}]
set_io_pin_constraint -region bottom:55-188 -pin_names [get_ports {fetch_* fill_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {clk rst_n bist_* test_mode scan_*}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/lib/scan_swap.tcl

check_macros
check_supplies 1
check_constraints
report_utilization
write_db $build/floorplan.odb
