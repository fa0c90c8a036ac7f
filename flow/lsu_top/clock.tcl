source flow/lsu_top/setup.tcl
read_top_timing {slow fast}
read_db $results/scan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal $signal_layers -clock $clock_layers

# mean late arrival of a clock at the clock pins of the registers whose names match one of the patterns
proc mean_clock_arrival {clock patterns} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set name [get_full_name $pin]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
        set sum [expr {$sum + min($rise, $fall)}]
        incr count
    }
    if {$count == 0} {
        error "$clock reaches no register named [join $patterns {, }]"
    }
    return [expr {$sum / $count}]
}

# In the scan modes one tester clock drives clk and ring_clk, and the paths between the two are timed.
# The ring's small tree would reach its registers some 800 ps before the core's tree reaches theirs, and
# hold would then fail by that much on every path from the ring into the core (run top-5). A chain of
# buffers behind the clock port delays the small tree until its registers' mean arrival is that of the
# core's registers that exchange data with them. Functionally the two clocks are asynchronous, and the
# ring's port budgets follow its tree.
proc delay_clock_root {port target_clock target_patterns cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [mean_clock_arrival $target_clock $target_patterns]
    set before [mean_clock_arrival $port *]
    set box [[$block findBTerm $port] getBBox]
    set port_x [expr {double([$box xMin]) / $dbu}]
    set port_y [expr {double([$box yMin]) / $dbu}]
    set count 0
    set now $before
    set step 0.0
    while {$count < 200} {
        # the first buffer gives the delay of one stage; then as many as are missing go in at once
        if {$count == 0} {
            set batch 1
        } else {
            set batch [expr {int(floor(($target - $now) / $step))}]
            if {$batch < 1} break
        }
        for {set i 0} {$i < $batch} {incr i} {
            set x [expr {$port_x + 1.0 + ($count % 8) * 2.0}]
            set y [expr {$port_y + ($count / 8) * 1.08}]
            insert_buffer -net $port -buffer_cell $cell -location [list $x $y] -buffer_name ${port}_delay
            incr count
        }
        estimate_parasitics -placement
        set last $now
        set now [mean_clock_arrival $port *]
        if {$count == 1} {
            set step [expr {$now - $last}]
            if {$step <= 0} { error "a buffer behind $port delays its tree by [format %.1f $step] ps" }
        } else {
            set step [expr {($now - $before) / $count}]
        }
    }
    puts [format "%s: %d buffers behind the port, mean arrival %.1f ps (was %.1f), %s's registers at %.1f ps" \
        $port $count $now $before $target_clock $target]
}

# The tree reaches the partitions' clock pins ahead of the top's registers by the partitions'
# inner insertion delay, which the builder reads from their timing views. On the placement of run top-6
# with estimated wires at the slow corner, low-Vt buffers up to BUFx12 reached the top's registers 1,070
# to 1,392 ps after the port (1,081 to 1,208 ps from the 10th to the 90th percentile); SLVT buffers with
# BUFx16f at the root and in the trunk reached them 840 to 980 ps after it (867 to 886 ps). Smaller sink
# clusters sharpened the clock edges at the registers but cost setup slack and hold cells (trial builds
# on the placement of run top-7, after this stage at the slow corner: clusters of 24 within 40 um -39.7 ps
# and 10,049 hold cells; 16 within 30 um, driven by BUFx16f, -68.4 ps and 11,693; 12 within 25 um, driven
# by BUFx12, -132.4 ps and 15,178), so clusters of 24 stay and the tree is evened out after it is built
# (-39.8 ps and 10,459 hold cells, registers 612 to 627 ps from the port at the typical corner from the
# 10th to the 90th percentile).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30
detailed_placement
clock_buffers_into_fences
detailed_placement

estimate_parasitics -placement
even_clock_tree 45
estimate_parasitics -placement
delay_clock_root ring_clk clk {u_ring.* u_regs.*} BUFx2_ASAP7_75t_SL

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 10

# Setup repair here sizes cells down for area (14,736 on run top-12). On run top-13 it turned four of the five
# BUFx6f repeaters of a line request into group 2 into BUFx2 and BUFx3, and on the routed wires 147 such ends
# then missed setup by up to 235 ps, so the drivers of long nets are made strong again.
strengthen_long_drivers 80

# The default cap of 20% stopped hold repair at 15,815 buffers on run top-12, 83 ps short
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

move_off_partitions
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
write_db $results/clock_func.odb
