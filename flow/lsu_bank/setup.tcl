set design lsu_bank
set build $::env(BANK_BUILD)
set sdc constraints/lsu_bank/func.sdc

source flow/lib/libraries.tcl
source flow/lib/checks.tcl

# floorplan
set die_area {0 0 190.08 143.10}
set core_area {1.08 1.08 189.00 142.02}
set macro_halo 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set rail_width 0.018
set strap_pitch 5.4

# placement
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6
