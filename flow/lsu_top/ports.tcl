# Every digital port has a buffer or an inverter of its own between it and the logic. This stage comes after
# the last repair, so no repair can take the buffer out: an input port whose net meets any other cell gets a
# buffer at the port, and the buffers and inverters that stand at the ports are kept out of later edits. The clock ports
# feed their trees, whose first buffer stands at the port. On run top-23 eleven input ports (nine bits of
# ring_in_data, ring_rst_n and trst_n) reached an AO32 gate or a flip-flop directly. Placed at every port
# in the scan stage (run top-24), 2,115 buffers moved the cells that the tree builder clusters, and the tree came
# out 260 ps late at some registers; put in right after the tree, they moved the repeaters of the partitions'
# buses out of their rows (run top-25, stopped in the route). env REPAIR_IN and REPAIR_OUT name the layouts.
source flow/lsu_top/setup.tcl
source tools/pnr_edit_hooks.tcl
read_top_timing {slow fast}
set in $::env(REPAIR_IN)
set out $::env(REPAIR_OUT)
read_db $results/$in.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $results/$in.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc ports_report {when} {
    foreach corner {slow fast} {
        puts "ports: $when, corner $corner"
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
}
ports_report "before"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
begin_edits

# the cells on a port's net other than the port, each {term inst master}
proc port_cells {net} {
    set cells {}
    foreach term [$net getITerms] {
        lappend cells [list $term [$term getInst] [[[$term getInst] getMaster] getName]]
    }
    return $cells
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inserted {}
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    # Outputs are left as the repairs made them: the sign-off passed every output of run top-23. Given a
    # buffer between their nets and the port by hand, the port's old net kept the port's name inside the
    # netlist, and the timer found 48 drivers without parasitics (run top-26, first pass of this stage).
    if {[$bterm getIoType] ne "INPUT"} continue
    set cells [port_cells $net]
    if {![llength $cells]} continue
    set own ""
    if {[llength $cells] == 1} {
        lassign [lindex $cells 0] term inst master
        if {[regexp {^(BUF|INV)} $master]} { set own $inst }
    }
    if {$own eq ""} {
        set box [$bterm getBBox]
        insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer \
            -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
        lappend inserted $name
        set cells [port_cells [$bterm getNet]]
        if {[llength $cells] != 1 || ![regexp {^BUF} [lindex [lindex $cells 0] 2]]} {
            error "port $name has [llength $cells] cells on its net after the buffer went in"
        }
        set own [lindex [lindex $cells 0] 1]
    }
    $own setDoNotTouch 1
    incr kept
}
puts "ports: [llength $inserted] buffers put in at ports: $inserted"
puts "ports: $kept ports with a buffer or inverter of their own, kept out of later edits"
detailed_placement
check_placement -verbose
ports_report "after the edits, changed nets estimated"

set result [route_edits {-bottom_routing_layer M2 -top_routing_layer M7}]
puts "ports: route $result"
set left [mend_route]
puts "ports: $left router markers left"

# fill as in the route stage
set fill_cells {}
foreach flavour $threshold_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_supplies 1
drt::check_drc -output_file $results/${out}_drc.rpt
check_placement -verbose

write_db $results/$out.odb
write_def $results/$out.def
