source flow/lsu_top/setup.tcl
read_top_timing slow
read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_pitch [expr {round(5.4 * $dbu)}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# no segment ends on a synchronizer's first stage, which must feed its second stage alone
set never_last {*stage1*}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# the clock port behind a clock pin, through gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# columns alternate up and down and run east, then the lower half returns west
proc snake {cells pitch eastward} {
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        set column [expr {$x / $pitch}]
        if {!$eastward} {
            set column [expr {-$column}]
        }
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $source {
        clk { lappend core_flops [list $inst {*}[center $inst]] }
        ring_clk { lappend ring_flops [list $inst {*}[center $inst]] }
        default { error "scan flop [$inst getName] is clocked from '$source'" }
    }
}
set core_flops [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]
set ring_flops [lsort -integer -index 2 $ring_flops]
set core_count [llength $core_flops]
set ring_count [llength $ring_flops]
puts "scan: $core_count core and $ring_count ring flops"

# chain k takes the core stripe and the ring group whose rank matches that of its input pin
set pins {}
for {set k 0} {$k < $chain_count} {incr k} {
    set box [[$block findBTerm "scan_in\[$k\]"] getBBox]
    lappend pins [list $k [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set rank 0
foreach pin [lsort -integer -index 1 $pins] {
    dict set stripe_of [lindex $pin 0] $rank
    incr rank
}

set ring_clock [[$block findBTerm ring_clk] getNet]
for {set k 0} {$k < $chain_count} {incr k} {
    set stripe [dict get $stripe_of $k]
    set cells [lrange $core_flops [expr {$stripe * $core_count / $chain_count}] \
        [expr {($stripe + 1) * $core_count / $chain_count - 1}]]
    set middle [expr {[llength $cells] / 2}]
    set order [concat \
        [snake [lrange $cells $middle end] $column_pitch 1] \
        [snake [lrange $cells 0 [expr {$middle - 1}]] $column_pitch 0]]
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [string match $never_last [[lindex $order $index] getName]]} {
        incr index -1
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    set ring [lmap cell [lrange $ring_flops [expr {$stripe * $ring_count / $chain_count}] \
        [expr {($stripe + 1) * $ring_count / $chain_count - 1}]] {lindex $cell 0}]
    set index [expr {[llength $ring] - 1}]
    while {$index > 0 && [string match $never_last [[lindex $ring $index] getName]]} {
        incr index -1
    }
    if {$index >= 0} {
        set ring [concat [lreplace $ring $index $index] [list [lindex $ring $index]]]
    }

    # The port's loads (the first partition and its bypass) move to the end of the segment.
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set in_net [$in_port getNet]
    set end_net [odb::dbNet_create $block "scan_segment_$k"]
    foreach term [$in_net getITerms] {
        $term disconnect
        $term connect $end_net
    }

    # ring flops first, then a lockup latch on ring_clk ahead of the core flops
    set shift_net $in_net
    foreach inst $ring {
        set term [$inst findITerm SI]
        $term disconnect
        $term connect $shift_net
        set shift_net [output_net $inst QN]
    }
    if {[llength $ring]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_ring_lockup_$k"]
        lassign [[lindex $ring end] getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect $ring_clock
        [$latch findITerm D] connect $shift_net
        set shift_net [output_net $latch Q]
    }
    foreach inst $order {
        set term [$inst findITerm SI]
        $term disconnect
        $term connect $shift_net
        set shift_net [output_net $inst QN]
    }

    # the last flop takes over the segment's end net
    set last [lindex $order end]
    set term [$last findITerm QN]
    set old_net [$term getNet]
    foreach load [$old_net getITerms] {
        if {$load ne $term} {
            $load disconnect
            $load connect $end_net
        }
    }
    $term disconnect
    $term connect $end_net
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    puts [format "scan: segment %d, %d ring and %d core flops, %s to %s" $k [llength $ring] [llength $order] \
        [[lindex $order 0] getName] [$last getName]]
}

global_connect
detailed_placement
check_placement

# the segments' returns to the first partition are the long wires of the chains
estimate_parasitics -placement
repair_design

# The scan enable's tree stood in run top-5 as global placement's repairs left it, with buffers up to
# 580 um from their loads and 2.84 ns of slew at 7,186 scan-enable pins. Design repair leaves the nets of
# ports under case analysis alone, so the trees of scan_en and test_mode are taken out and built again from
# the placed loads with the case analysis lifted.
proc tree_buffers {port} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [$block findNet $port]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            lappend found [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $found
}
foreach port {scan_en test_mode} {
    set buffers [tree_buffers $port]
    puts "scan: [llength $buffers] buffers taken out of the tree of $port"
    if {[llength $buffers]} {
        # remove_buffers strips every buffer when a name matches nothing, so the count is checked
        set before [llength [[ord::get_db_block] getInsts]]
        remove_buffers {*}$buffers
        set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
        if {$removed != [llength $buffers]} {
            error "remove_buffers took out $removed cells for [llength $buffers] buffers of $port"
        }
    }
}
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach port {scan_en test_mode} {
    puts "scan: [llength [tree_buffers $port]] buffers in the tree of $port"
}
move_off_partitions
join_fences
merge_stacked_repeaters 10
strengthen_long_drivers 80

detailed_placement
check_placement
check_supplies 1
report_utilization
write_db $results/scan.odb
write_verilog $results/scan.v
