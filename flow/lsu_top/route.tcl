source flow/lsu_top/setup.tcl
read_top_timing slow
read_db $results/clock.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies 1

# the detailed route is most of the top's run time
set_thread_count 8

# The route runs without the constraints. Read with them, the global route held the clock nets to
# their layers and routed by slack, and after two rounds the detailed route had 16,000 to 18,000
# violations, 11,000 of them shorts on M7; without them it had 11,400, 5,700 on M7. The timing of the
# routed wires is read in the final stage.
# Long nets get a length limit of 1.2 times their span and 10 um, which the router meets first. Without
# it, on run top-19, wires from the upper row channel to the north strip went round through a column
# channel for want of vias into M7 there (net42119: 383 um of wire for 150 um of span, 0.74 ns of slew),
# and 570 pins missed the slew limit on the routed wires; with it, 168.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limits [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < 80.0} continue
    dict lappend limits [expr {int(ceil(($span * 1.2 + 10.0) / 5.0)) * 5}] [$net getName]
}
set limited 0
dict for {length names} $limits {
    set nets [get_nets -quiet $names]
    incr limited [llength $nets]
    set_net_routing -max_length $length $nets
}
puts "route: $limited long nets limited in length"

# a small overflow is left to the detailed route, which reports what it cannot mend
global_route -congestion_report_file $results/congestion.rpt -allow_congestion -verbose
write_guides $results/route.guide

# fill goes in ahead of the detailed route, since decaps added later can break spacing to wires
set fill_cells {}
foreach flavour $threshold_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_supplies 1

# Signal wires stay off M1 and reach the cell pins by vias from M2, as in the partition, where a router's M1
# piece on a cell pin broke the kit's V0.M1.AUX.3 rule at the V0 below it.
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The kit's technology file has no antenna rules and its library no diode, so this only confirms that nothing is found.
check_antennas

write_db $results/route.odb
