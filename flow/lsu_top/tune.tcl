# Edits on the routed top after the rounds of repair, on the parasitics of the sign-off's extractor
# (flow/extract.tcl), ahead of one more round: repeaters along the long wires that still break the slew
# limit, and hold buffers taken off the paths that miss setup where hold has room for it. Then the route of
# what changed. env REPAIR_IN and REPAIR_OUT name the layouts before and after.
#
# On the final layout of run top-21, 86 nets broke the slew limit at the slow corner (191 pins, counted as the
# sign-off counts them, with the scan enable's tree in every mode). The worst ran 421 um from a BUFx24 beside
# partition 4's pin in the lower row channel, 250 um along the channel on M4 and down over partition 1 on M7
# to the arbiter's queue in the south strip (0.977 ns at the queue). The round that mends slew with the
# repair's own design repair had put that BUFx24 at the driver's end, since the stretch over the partition
# has no rows for a repeater; the leaves of the scan enable's tree in the south strip drive up to 17 loads
# along 140 um. Here such nets get repeaters at the ends of their route's leg over the partitions, at the
# centre of spread loads, or halfway along a strip.
#
# The 19 ends that missed setup on run top-21 were req_offset inputs into the request stage, each behind
# eight hold buffers that the hold repair before the route had put there; on the extracted wires their hold
# at the fast corner was 34 to 60 ps clear. Buffers of such a chain are taken off while the end's hold keeps
# TUNE_HOLD_KEEP ps, until its setup stands TUNE_SETUP_TARGET ps clear.
#
# A trial of this stage on run top-21's final layout (repeaters on 66 nets, 524 hold buffers off) took setup
# from -0.3 to +7.1 ps, kept hold at +4.2 ps and took the pins over the slew limit from 191 to 102, the worst
# from 0.977 to 0.464 ns, on the sign-off's extraction and timed as the final report times them.
source flow/lsu_top/setup.tcl
source tools/pnr_edit_hooks.tcl
read_top_timing {slow fast}
set in $::env(REPAIR_IN)
set out $::env(REPAIR_OUT)
set tail $::env(TUNE_REPEATER_TAIL)
set setup_target $::env(TUNE_SETUP_TARGET)
set hold_keep $::env(TUNE_HOLD_KEEP)
read_db $results/$in.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $results/$in.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc tune_report {when} {
    foreach corner {slow fast} {
        puts "tune: $when, corner $corner"
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
    report_tns -digits 1
    report_tns -min -digits 1
}

# Nets with a load over the slew limit at the slow corner. The sign-off judges slew on the scan enable's
# tree in every mode, so the case analysis of scan_en and test_mode is lifted for this report.
proc tune_slew_nets {file} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    report_check_types -max_slew -violators -corner slow -digits 1 > $file
    set_case_analysis 0 $held
    set channel [open $file]
    set nets [dict create]
    set pins 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            incr pins
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net ne ""} { dict set nets [get_full_name $net] 1 }
        }
    }
    close $channel
    return [list $pins [dict keys $nets]]
}

# boxes that take no cell: the partitions and the hard blockages
proc tune_keepouts {block} {
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $keepouts
}

proc tune_open {keepouts core x y} {
    lassign $core cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} { return 0 }
    foreach keepout $keepouts {
        lassign $keepout left bottom right upper
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $upper} { return 0 }
    }
    return 1
}

# The open point nearest (x, y) within reach dbu straight up, down or sideways, or nothing: a wire along
# a channel or strip often runs on the partitions' edge, where no row is.
proc tune_snap {keepouts core x y reach} {
    if {[tune_open $keepouts $core $x $y]} { return [list $x $y] }
    # in steps of one row, 270 dbu at 1000 dbu a micron
    for {set d 270} {$d <= $reach} {incr d 270} {
        foreach point [list [list $x [expr {$y + $d}]] [list $x [expr {$y - $d}]] \
                [list [expr {$x + $d}] $y] [list [expr {$x - $d}] $y]] {
            if {[tune_open $keepouts $core {*}$point]} { return $point }
        }
    }
    return ""
}

# The longest M7 segment of each named net in a DEF, {x y0 y1} in dbu: the leg on which the route crosses the
# partitions, which have only vertical M7 tracks for the top's wires.
proc tune_vertical_legs {def names} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set legs [dict create]
    set channel [open $def]
    set in_nets 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} { set in_nets 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> raw]} {
            set current [string map {\\ {}} $raw]
            if {![dict exists $wanted $current]} { set current "" }
            continue
        }
        if {$current eq ""} continue
        if {[regexp {(?:NEW|ROUTED) M7 \( (\d+) (\d+)[^)]*\) \( \* (\d+)} $line -> x y0 y1]} {
            set length [expr {abs($y1 - $y0)}]
            if {![dict exists $legs $current] || $length > [lindex [dict get $legs $current] 3]} {
                dict set legs $current [list $x [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $length]
            }
        }
    }
    close $channel
    return $legs
}

# Repeaters for one net: one at each end of the route's leg over the partitions, in the open rows nearest
# it, and one at the loads' centre where they spread over 20 um, so that it drives every load and halves
# their spread along a strip; none within tail um of the driver or the loads' centre. A net that has no such
# spot and runs 3 tail um or more gets one repeater halfway from its driver to its loads. On a trial on run
# top-21, repeaters every 100 um along an L from the driver to the loads, with its bend where the loads
# stand, took setup from -0.3 ps to about -220 ps on the router's extraction: a vertical leg forced onto the
# loads' track found no free M7 there and went round (a repeater drove 104 fF for 145 um of span).
# Returns the number of repeaters.
proc tune_repeat_net {name leg tail cell keepouts core} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return 0 }
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    set sum_x 0.0
    set sum_y 0.0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            if {!$found} continue
            lappend loads [get_pins [$term getName]]
            lappend xs $x
            lappend ys $y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {$driver eq "" || ![llength $loads]} { return 0 }
    lassign [$driver getAvgXY] found dx dy
    set lx [expr {round($sum_x / [llength $loads])}]
    set ly [expr {round($sum_y / [llength $loads])}]
    set snap [expr {6 * $dbu}]
    # the loads' centre, where they spread, and the two ends of the route's leg over the partitions, where
    # each stands tail um or more from the driver and the loads' centre; the end nearer the loads comes first
    set keep [expr {$tail * $dbu}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spots {}
    if {$spread >= 20 * $dbu && abs($dx - $lx) + abs($dy - $ly) >= $keep} {
        lappend spots [list $lx $ly]
    }
    if {$leg ne "" && [lindex $leg 3] >= 2 * $keep} {
        lassign $leg x y0 y1
        set ends [list [list $x $y0] [list $x $y1]]
        if {abs($y0 - $ly) > abs($y1 - $ly)} { set ends [lreverse $ends] }
        foreach end $ends {
            lassign $end ex ey
            if {abs($ex - $dx) + abs($ey - $dy) >= $keep && abs($ex - $lx) + abs($ey - $ly) >= $keep} {
                lappend spots $end
            }
        }
    }
    set placed {}
    foreach spot $spots {
        set open [tune_snap $keepouts $core {*}$spot $snap]
        if {$open ne ""} { lappend placed $open }
    }
    # a net that stays in a strip or channel gets one repeater halfway instead, where it is long
    if {![llength $placed] && abs($dx - $lx) + abs($dy - $ly) >= 3 * $keep} {
        set open [tune_snap $keepouts $core [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}] $snap]
        if {$open ne ""} { lappend placed $open }
    }
    set count 0
    set pins $loads
    foreach point $placed {
        lassign $point x y
        set buffer_name "tune_repeater_${name}_${count}_"
        regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}net
        # the command appends a number to the name that it is given
        set made [get_cells -quiet ${buffer_name}*]
        if {[llength $made] != 1} { error "no single repeater named ${buffer_name}* on $name" }
        set pins [get_pins [get_full_name [lindex $made 0]]/A]
        incr count
    }
    if {$count} {
        set where {}
        foreach point $placed {
            lappend where [format "(%.1f, %.1f)" {*}[lmap v $point {expr {double($v) / $dbu}}]]
        }
        puts "tune: $name, driver at [format "(%.1f, %.1f)" [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]], [llength $loads] loads about [format "(%.1f, %.1f)" [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]: repeaters at [join $where {, }]"
    }
    return $count
}

# early and late arrival of a pin at a corner, over both edges and every clock
proc tune_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set early {}
    set late {}
    foreach {all e l} [regexp -all -inline {([-0-9.e]+):([-0-9.e]+)} $text] {
        lappend early $e
        lappend late $l
    }
    if {![llength $early]} { error "no arrival at [get_full_name $pin] at the corner $corner" }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# hold buffers of a chain that ends at pin, each with this one load, nearest the end first
proc tune_hold_chain {pin} {
    set chain {}
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} { return $chain }
    set net [$term getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
            if {[$other isInputSignal]} { incr loads }
        }
        if {$driver eq "" || $loads != 1} break
        set inst [$driver getInst]
        if {![regexp {^hold} [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]
            || [$inst isDoNotTouch]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

tune_report "before"
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set keepouts [tune_keepouts $block]
remove_fillers
begin_edits

# repeaters
lassign [tune_slew_nets $results/${out}_slew_before.rpt] slew_pins slew_nets
set legs [tune_vertical_legs $results/$in.def $slew_nets]
set repeaters 0
set repeated 0
foreach name $slew_nets {
    set leg [expr {[dict exists $legs $name] ? [dict get $legs $name] : ""}]
    set added [tune_repeat_net $name $leg $tail BUFx12f_ASAP7_75t_L $keepouts $core]
    if {$added} {
        incr repeaters $added
        incr repeated
    }
}
puts "tune: $slew_pins pins over the slew limit on [llength $slew_nets] nets; $repeaters repeaters on $repeated nets"

# hold buffers off the paths that miss setup
set names {}
set ends 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $setup_target -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
    set setup [get_property $path slack]
    set hold [get_property $pin slack_min]
    set gained 0.0
    set lost 0.0
    set taken 0
    foreach inst [tune_hold_chain $pin] {
        if {$setup + $gained >= $setup_target} break
        set name [$inst getName]
        lassign [tune_arrival [get_pins $name/A] fast] fast_in
        lassign [tune_arrival [get_pins $name/Y] fast] fast_out
        lassign [tune_arrival [get_pins $name/A] slow] slow_early slow_in
        lassign [tune_arrival [get_pins $name/Y] slow] slow_early slow_out
        set loss [expr {$fast_out - $fast_in}]
        if {$hold - $lost - $loss < $hold_keep} break
        set lost [expr {$lost + $loss}]
        set gained [expr {$gained + $slow_out - $slow_in}]
        lappend names $name
        incr taken
    }
    if {$taken} {
        incr ends
        puts [format "tune: %s setup %.1f ps, hold %.1f ps: %d hold buffers off, %.1f ps of setup for %.1f ps of hold" \
            [get_full_name $pin] $setup $hold $taken $gained $lost]
    }
}
set names [lsort -unique $names]
if {[llength $names]} {
    # remove_buffers strips every buffer when a name matches nothing, so the count is checked
    set before [llength [$block getInsts]]
    remove_buffers {*}$names
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed > [llength $names]} {
        error "remove_buffers took out $removed cells for [llength $names] hold buffers"
    }
    puts "tune: $removed hold buffers taken off at $ends ends"
}
tune_report "after the edits, changed nets estimated"

set result [route_edits {-bottom_routing_layer M2 -top_routing_layer M7}]
puts "tune: route $result"
set left [mend_route]
puts "tune: $left router markers left"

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
