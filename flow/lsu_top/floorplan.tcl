source flow/lsu_top/setup.tcl
read_top_timing slow

read_verilog $::env(NETLIST)
link_design lsu_top
read_sdc $::env(SDC_FILE)

# Timing is updated once ahead of the constraint check, whose captured output would otherwise
# also hold the warnings of the first update.
report_worst_slack -max
check_constraints

# partition grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster lsu_bank]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Partitions stand on the grid of the top's M4 and M5 tracks, so their edge pins meet the top's tracks:
# 0.432 um in x (site and M5 pitch) and 2.16 um in y (row height and M4 pitch).
# Each step is the largest that keeps the channels within 10 um.
set x_grid 0.432
set y_grid 2.16
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
set column_step [snap_down [expr {$bank_width + 10.0}] $x_grid]
set row_step [snap_down [expr {$bank_height + 10.0}] $y_grid]

# strips and notch border
set west_strip [snap_up 20.0 $x_grid]
# the south strip carries the fill stages of all eight partitions and the arbiter
set south_strip [snap_up 35.0 $y_grid]
set north_strip 55.0
set notch_border 45.0

set die_width [snap_up [expr {$west_strip + 3 * $column_step + $bank_width}] 0.054]
set die_height [snap_up [expr {$south_strip + 2 * $row_step + $bank_height + $north_strip}] 0.27]
set notch_x [snap_up [expr {$west_strip + $column_step + $bank_width + $notch_border}] 0.054]
set notch_y [snap_up [expr {$south_strip + $bank_height + $notch_border}] 0.27]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um, channels %.3f and %.3f um" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    [expr {$column_step - $bank_width}] [expr {$row_step - $bank_height}]]

# The row under the notch stops one row short of the die edge: pdngen drops a rail that lies on a notch edge of the core.
set core_notch_y [expr {$notch_y - 0.27}]
set core [list 0 0 $die_width 0 $die_width $core_notch_y $notch_x $core_notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Partitions: the line-beat merge in the RTL takes banks 0, 2 and 4 as one column of the north leg and banks 1, 3 and 5
# as the other, so bank 2r+c stands in column c and row r. Banks 6 and 7 form the south-east leg.
set places {0 {0 0} 1 {1 0} 2 {0 1} 3 {1 1} 4 {0 2} 5 {1 2} 6 {2 0} 7 {3 0}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lsu_bank"} continue
    regexp {(\d+)\D*$} [$inst getName] -> bank
    lassign [dict get $places $bank] column row
    set x [expr {$west_strip + $column * $column_step}]
    set y [expr {$south_strip + $row * $row_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
check_macros

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# pins: request and return on the north leg, L1 on the south, ring, TAP, clocks and test on the west
set north_end [expr {$notch_x - 5.0}]
set return_start [expr {$north_end - 120.0}]
set_io_pin_constraint -pin_names [get_ports req_*] -region [format "top:5-%.3f" [expr {$return_start - 5.0}]]
set_io_pin_constraint -pin_names [get_ports ret_*] -region [format "top:%.3f-%.3f" $return_start $north_end]
set_io_pin_constraint -pin_names [get_ports l1_*] -region [format "bottom:%.3f-%.3f" \
    [expr {$die_width / 2 - 150.0}] [expr {$die_width / 2 + 150.0}]]
set west_pins [get_ports {clk ring_clk ring_rst_n tck trst_n ring_in_* ring_out_* tms tdi tdo test_mode scan_*}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $south_strip [expr {$die_height - $north_strip}]]

# The core reset enters at the north end of the west edge, next to the request stage and the crossbar,
# whose ports its synchronized value quiets in the first cycle.
set_io_pin_constraint -pin_names [get_ports rst_n] -region [format "left:%.3f-%.3f" \
    [expr {$die_height - $north_strip - 100.0}] [expr {$die_height - $north_strip}]]

# The M5 pins on the north and south edges keep 0.25 um from each pair of M5 straps, which reach the die's edge:
# run top-6 placed pins on and beside them, and its detailed route ended with 70 violations between such pins
# and the straps.
set strap_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set excluded {}
for {set x $m5_strap_offset} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch}]} {
    set stretch [format "%.3f-%.3f" [expr {max(0.0, $x - 0.25)}] [expr {min($die_width, $x + $strap_pair + 0.25)}]]
    lappend excluded -exclude top:$stretch -exclude bottom:$stretch
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded

# Scan flops as in the partition, but the TAP stays on plain flops because it is on no chain.
# The reset synchronizers keep their asynchronous flops, which have no scan twin.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match u_tap.* [$inst getName]]} continue
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size flavour]} continue
    set name [$inst getName]
    set nets [dict create]
    foreach term [$inst getITerms] {
        dict set nets [[$term getMTerm] getName] [$term getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # each flop shifts its own output back in until the chains are stitched
    set loop [dict get $nets QN]
    if {$loop eq "NULL"} {
        set loop [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_flop findITerm QN] connect $loop
    }
    [$scan_flop findITerm SI] connect $loop
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# outline figures for the later stages
set figures [open $results/outline.tcl w]
foreach name {die_width die_height west_strip south_strip north_strip notch_border notch_x notch_y column_step row_step bank_width bank_height} {
    puts $figures [list set $name [set $name]]
}
close $figures

write_db $results/floorplan.odb
write_def $results/floorplan.def
