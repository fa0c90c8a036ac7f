# A round of repair on the parasitics of the sign-off's extractor (flow/extract.tcl), between the repair on
# the router's own extraction and the final layout: hold, then setup by sizing and threshold swaps alone, then
# one route of what changed. env REPAIR_IN and REPAIR_OUT name the layouts before and after.
# On the layout of run top-15 the router's extraction read hold at the fast corner 5.0 ps clear and this one
# 28.8 ps short (862 line-beat ends of partition 5, whose merge registers the tree clocks about 70 ps after
# column 0's), and setup at the slow corner -155.8 ps against -170.3 ps.
source flow/lsu_top/setup.tcl
source tools/pnr_edit_hooks.tcl
read_top_timing {slow fast}
set in $::env(REPAIR_IN)
set out $::env(REPAIR_OUT)
read_db $results/$in.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count 8
foreach corner {slow fast} {
    read_spef -corner $corner $results/$in.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc report_slacks {when} {
    foreach corner {slow fast} {
        puts "repair: $when, corner $corner"
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
    report_tns -digits 1
    report_tns -min -digits 1
}
report_slacks "before"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1

# The fences have done their work in placement, and here they would keep hold cells off the registers that
# need them: with the fences in place the repair found no room for more in column 1's line-beat fence (83%
# full) and stopped 14.6 ps short on the layout of run top-15. The fillers go too, and come back after the route.
set block [ord::get_db_block]
set lifted 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr lifted
}
puts "repair: $lifted fences lifted"
remove_fillers
begin_edits

# A round may bring the partitions' registers within REPAIR_ALIGN ps of the mean of the top's (flow/lsu_top/setup.tcl).
if {[info exists ::env(REPAIR_ALIGN)]} {
    if {[align_partition_clocks clk $::env(BANK_VIEWS)/lsu_bank_slow.lib $::env(REPAIR_ALIGN) 18 BUFx8_ASAP7_75t_SL]} {
        detailed_placement
    }
}

# A round may also bring the port registers within REPAIR_BALANCE ps of the clock's mean arrival
# (flow/lsu_top/setup.tcl); the buffers stand where the hold repair then finds them.
if {[info exists ::env(REPAIR_BALANCE)]} {
    set changes [balance_port_registers clk [get_ports -filter "direction == input" {req_* l1_*}] \
        [get_ports -filter "direction == output" {req_* ret_* l1_*}] $::env(REPAIR_BALANCE) 18 BUFx4_ASAP7_75t_SL]
    if {$changes} { detailed_placement }
}

# Hold a little clear of zero, as this extraction reads what the sign-off reads; setup without new buffers,
# whose wires the route could not place near their loads. A round may aim setup clear by REPAIR_SETUP_MARGIN
# (the rounds' schedule is in flow/lsu_top.mk).
# A round may first mend the slew limit on the nets that break it at the slow corner, and on those alone,
# keeping REPAIR_SLEW percent of the limit in hand. A design repair over the whole top also sharpens
# some 5,000 nets over the partitions, and the route of that many changes fails and is taken back.
if {[info exists ::env(REPAIR_SLEW)]} {
    set limit_report $results/${out}_slew_before.rpt
    report_check_types -max_slew -violators -corner slow -digits 1 > $limit_report
    set file [open $limit_report]
    set breaking {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net ne ""} { dict set breaking [get_full_name $net] 1 }
        }
    }
    close $file
    set held {}
    foreach net [get_nets *] {
        if {![dict exists $breaking [get_full_name $net]]} { lappend held $net }
    }
    set_dont_touch $held
    repair_design -slew_margin $::env(REPAIR_SLEW)
    unset_dont_touch $held
    puts "repair: [dict size $breaking] nets over the slew limit repaired"
}

set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0}]
repair_timing -hold -hold_margin 3 -max_buffer_percent 30
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap swap}
report_slacks "after the repairs, changed nets estimated"

set result [route_edits {-bottom_routing_layer M2 -top_routing_layer M7}]
puts "repair: route $result"
set left [mend_route]
puts "repair: $left router markers left"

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
