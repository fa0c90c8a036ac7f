set_thread_count 4
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

source flow/lib/libraries.tcl
source flow/lib/checks.tcl
source $::env(PNR_HOOKS)

# kit, memories and the bank's abstract
read_physical_libraries
read_lef $::env(BANK_LEF)

# each corner takes the bank's view written for it alone
proc read_top_timing {corners} {
    read_timing_libraries $corners
    foreach corner $corners {
        set view $::env(BANK_VIEWS)/lsu_bank_$corner.lib
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

# routing: partitions own M1 to M6, the top crosses them on M7
set signal_layers M2-M7
set clock_layers M4-M7

# The grid's M5 straps: a VDD and a VSS strap side by side every 5.4 um from the core's west edge.
# They run to the die's north and south edges, so the floorplan keeps the unit's M5 pins clear of them.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.5

# The top has only vertical tracks over the partitions, so a cell that a repair or the tree builder
# leaves over a partition or in a closed channel is moved straight up or down into the nearest open
# rows. Legalized sideways instead, it drew its wires across a partition. The repeaters between a
# partition's pin on its north or south edge and the logic that it serves first go onto that pin's
# track, wherever the repair left them.
proc move_off_partitions {} {
    set block [ord::get_db_block]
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
    set top [[$block getCoreArea] yMax]
    set tracks [partition_tracks $block]
    dict for {inst x} [column_bus_tracks $block] {
        if {![dict exists $tracks $inst]} { dict set tracks $inst $x }
    }

    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x0 y0
        set x $x0
        set y $y0
        if {[dict exists $tracks $inst]} {
            set x [expr {[dict get $tracks $inst] - $width / 2}]
        }
        for {set step 0} {$step < 8} {incr step} {
            set hit {}
            foreach keepout $keepouts {
                lassign $keepout left bottom right upper
                if {$x < $right && $x + $width > $left && $y < $upper && $y + $height > $bottom} {
                    set hit $keepout
                    break
                }
            }
            if {$hit eq ""} break
            lassign $hit left bottom right up
            set down [expr {$bottom - $height}]
            if {$down < 0 || ($up + $height <= $top && $up - $y < $y - $down)} {
                set y $up
            } else {
                set y $down
            }
        }
        if {$x != $x0 || $y != $y0} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "cells moved off the partitions and closed channels: $moved"
}

# x of the pin for every repeater in a chain from a partition's north or south pin, as far as the chain
# stays between the strips and within 70 um of the pin's track. A chain is a line of buffers and inverters
# each with one load: a buffer that also drives other loads, such as one of the scan enable's tree, ends it.
proc partition_tracks {block} {
    set dbu [$block getDbUnitsPerMicron]
    set edge [expr {$dbu / 2}]
    set reach [expr {70 * $dbu}]
    set bottom {}
    set top {}
    foreach partition [$block getInsts] {
        if {![[$partition getMaster] isBlock]} continue
        set box [$partition getBBox]
        if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
        if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
    }
    set tracks [dict create]
    foreach partition [$block getInsts] {
        if {![[$partition getMaster] isBlock]} continue
        set box [$partition getBBox]
        foreach pin [$partition getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$pin getAvgXY] found pin_x pin_y
            if {!$found || ($pin_y < [$box yMax] - $edge && $pin_y > [$box yMin] + $edge)} continue
            set output [$pin isOutputSignal]
            for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
                set next {}
                set loads 0
                foreach term [$net getITerms] {
                    if {$output ? [$term isInputSignal] : [$term isOutputSignal]} {
                        lappend next $term
                    }
                    if {[$term isInputSignal]} { incr loads }
                }
                if {[llength $next] != 1 || [llength [$net getBTerms]] > 0 || (!$output && $loads != 1)} break
                set repeater [[lindex $next 0] getInst]
                if {![regexp {^(BUF|INV)} [[$repeater getMaster] getName]] || [$repeater getGroup] ne "NULL"
                    || [dict exists $tracks $repeater]} break
                lassign [$repeater getLocation] x y
                if {abs($x - $pin_x) > $reach || $y < $bottom || $y > $top} break
                dict set tracks $repeater $pin_x
                set net [[$repeater findITerm [expr {$output ? "Y" : "A"}]] getNet]
            }
        }
    }
    return $tracks
}

# x of the track for every repeater of a bus bit that runs along a column of partitions, however far the
# repairs left it from there. A bit is the set of
# nets that buffers and inverters join, and it is taken when all of its partition pins lie on the north or south
# edges of partitions in a column, within 1 um of one x. That holds for a line request that reaches every bank
# of the column, and for a fill that climbs past the lower banks. Left where the repairs put them on run top-11,
# 720 such repeaters stood in the open rows of the notch border beside partitions 3 and 5, their wires turned
# sideways through the east end of the row channels, and they drove 69 of the 75 nets at the route's markers.
# Within 200 um of the track on run top-12, the route closed, but the fetches of partition 4 still went by the
# notch border, 240 um east of their pins, and were 337 ps late.
proc column_bus_tracks {block} {
    set dbu [$block getDbUnitsPerMicron]
    set edge [expr {$dbu / 2}]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
    }
    set bottom {}
    set top {}
    set columned [dict create]
    foreach partition $partitions {
        set box [$partition getBBox]
        if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
        if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
        foreach other $partitions {
            set other_box [$other getBBox]
            if {$other ne $partition && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
                dict set columned $partition 1
            }
        }
    }

    set tracks [dict create]
    set seen [dict create]
    foreach partition [dict keys $columned] {
        foreach pin [$partition getITerms] {
            set start [$pin getNet]
            if {$start eq "NULL" || [dict exists $seen $start] || [$start getSigType] ne "SIGNAL"} continue
            set nets [list $start]
            dict set seen $start 1
            set repeaters {}
            set xs {}
            set taken 1
            for {set next 0} {$next < [llength $nets] && $taken} {incr next} {
                set net [lindex $nets $next]
                if {[llength [$net getBTerms]]} {
                    set taken 0
                    break
                }
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock]} {
                        lassign [$term getAvgXY] found x y
                        set box [$inst getBBox]
                        if {!$found || ![dict exists $columned $inst]
                            || ($y < [$box yMax] - $edge && $y > [$box yMin] + $edge)} {
                            set taken 0
                            break
                        }
                        lappend xs $x
                        continue
                    }
                    if {![regexp {^(BUF|INV)} [$master getName]] || [$inst getGroup] ne "NULL" || [$inst isFixed]
                        || [lsearch -exact $repeaters $inst] >= 0} continue
                    lappend repeaters $inst
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [dict exists $seen $other_net] || [$other_net getSigType] ne "SIGNAL"} continue
                        dict set seen $other_net 1
                        lappend nets $other_net
                    }
                }
                if {[llength $repeaters] > 64} { set taken 0 }
            }
            if {!$taken || ![llength $xs] || ![llength $repeaters]} continue
            set low [tcl::mathfunc::min {*}$xs]
            set high [tcl::mathfunc::max {*}$xs]
            if {$high - $low > $dbu} continue
            set track [expr {($low + $high) / 2}]
            foreach repeater $repeaters {
                lassign [$repeater getLocation] x y
                if {$y >= $bottom && $y <= $top} {
                    dict set tracks $repeater $track
                }
            }
        }
    }
    return $tracks
}

# Cells that the repairs add join no fence, and legalization would push those that stand among a fence's cells out
# to its ends, so a cell that stands in a fence joins it (188 after the scan stage's design repair on run top-15).
# The tree builder legalizes its own buffers: on run top-11, 152 leaf buffers stood in two strips 3.7 um wide at the
# ends of the fence of column 1's fill registers, and they stand there still.
proc join_fences {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "cells joined to the fence that they stand in: $joined"
}

# Moved onto its pin's track, a repeater of a partition's bus drives a partition's height of wire or more.
# Design repair in the scan stage took 5,763 such nets as too close to their slew limit and buffered them
# again (run top-7), and every new buffer went into the row channels beside the first. A buffer that drives
# a net over min_length microns across is therefore made at least a BUFx6f of its own flavour.
proc strengthen_long_drivers {min_length} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set reach [expr {$min_length * [$block getDbUnitsPerMicron]}]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
        if {[$inst isFixed] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span < $reach} continue
        $inst swapMaster [$db findMaster BUFx6f_ASAP7_75t_$flavour]
        incr count
    }
    puts "buffers made stronger for nets over $min_length um: $count"
}

# Moved straight off a partition, a repeater often lands beside the next one of its chain, and on the
# placement of run top-8 3,250 such pairs stood within 10 um of each other after the tree, 105 of them in the
# spot of the row channel above partition 2 where the route failed. The first buffer of each pair adds only
# delay and a short jog through the crowded rows, so it is taken out. Hold, clock and fenced cells stay.
proc merge_stacked_repeaters {reach} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set names {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch]
            || [$inst getGroup] ne "NULL" || [regexp {^(hold|clkbuf|clkload|cts|split)|delay} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]] || [llength [$input getBTerms]]} continue
        if {[$output getSigType] ne "SIGNAL"} continue
        set loads {}
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} { lappend loads $term }
        }
        if {[llength $loads] != 1} continue
        set next [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$next getMaster] getName]]} continue
        lassign [$inst getLocation] x0 y0
        lassign [$next getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} continue
        lappend names [$inst getName]
    }
    if {[llength $names] == 0} return
    # remove_buffers strips every buffer when a name matches nothing, so the count is checked
    set before [llength [$block getInsts]]
    remove_buffers {*}$names
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed > [llength $names]} {
        error "remove_buffers took out $removed cells for [llength $names] stacked repeaters"
    }
    puts "stacked repeaters taken out: $removed of [llength $names]"
}

# A tree builder legalizes its buffers clear of the fences, since a fence is closed to cells outside its group.
# On run top-18 the leaf buffers of the south strip's registers stood in the 20 um gap west of column 1's fill
# fence (leaf nets up to 77 um across, clock pins up to 103.6 ps of slew at the typical corner), and they
# were the workload's worst drop (18.3 mV on VSS at 273.6, 29.2 um). A clock buffer whose loads stand mostly in one
# fence therefore joins that fence at its loads' centre.
proc clock_buffers_into_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isFixed] || ![regexp {^(BUF|INV)} [$master getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set counts [dict create]
        set loads 0
        set sum_x 0.0
        set sum_y 0.0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            lassign [$term getAvgXY] found x y
            if {!$found} continue
            incr loads
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set group [$load getGroup]
            if {$group ne "NULL"} { dict incr counts [$group getName] }
        }
        if {$loads == 0} continue
        set home ""
        dict for {name count} $counts {
            if {2 * $count > $loads} { set home $name }
        }
        if {$home eq ""} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            if {[$group getName] eq $home} continue
            $group removeInst $inst
        }
        [$block findGroup $home] addInst $inst
        set x [expr {round($sum_x / $loads - [$master getWidth] / 2)}]
        set y [expr {round($sum_y / $loads - [$master getHeight] / 2)}]
        $inst setLocation $x $y
        incr joined
    }
    puts "clock buffers moved into the fence of their loads: $joined"
}

# Clock arrival of each register of a clock at one corner, as the port budgets count it: midway between the
# early and the late arrival of the rising edge (the core's clocks rise at 0), macros and the cells that drive
# clock nets (gates and dividers) left out. {name {pin arrival in ps}}
proc register_clock_arrivals {clock corner} {
    set found [dict create]
    set pattern [format {\(%s \^\) r ([-0-9.e]+):([-0-9.e]+)} $clock]
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach term [[sta::sta_to_db_inst $cell] getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} { set gate 1 }
        }
        if {$gate} continue
        sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        if {![regexp -- $pattern $text -> early late]} {
            error "no arrival of $clock at [get_full_name $pin] at the corner $corner"
        }
        dict set found [get_full_name $pin] [list $pin [expr {($early + $late) / 2.0}]]
    }
    if {![dict size $found]} { error "$clock reaches no register" }
    return $found
}

# names of the registers on the paths from and to the clock's ports
proc port_registers {inputs outputs} {
    set names [dict create]
    foreach cell [registers_from_ports $inputs] {
        dict set names [get_full_name $cell] 1
    }
    foreach cell [registers_to_ports $outputs] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

# The clock net that a leaf hangs from behind buffers and inverters (a clock gate's output, or the port's
# net), and whether an odd number of inverters stands between: a register may only move between leaves that
# give the same two answers, or it would take another gate's clock or the other edge.
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {[regexp {^INV} [$master getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^BUF} [$master getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [list [$net getName] $inverted]
}

# Midway between the early and the late arrival of the clock's rising edge at a pin, at one corner, in ps.
proc pin_clock_arrival {pin clock corner} {
    set pattern [format {\(%s \^\) r ([-0-9.e]+):([-0-9.e]+)} $clock]
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp -- $pattern $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] at the corner $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# The first net up a register's branch of the tree, from the net of its leaf, that gives the same clock source
# and edge (clock_source) and whose buffer's output the clock reaches at most limit ps after the mean at the
# slow corner, less the step of one more buffer, with under 24 loads and its driver within reach (dbu) of the
# register at x y; "" if none. On run top-23 the clock of u_arb.fill_valid[1] ran through two leaf buffers in
# series and four levels under them, 85 ps after the mean, and no leaf within 40 um stood early enough to take it.
proc earlier_clock_net {clock net source mean limit step reach x y} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
        if {[clock_source $net] ne $source} continue
        set upper ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set upper $term }
        }
        if {$upper eq "" || ![regexp {^(BUF|INV)} [[[$upper getInst] getMaster] getName]]} { return "" }
        if {[llength [$net getITerms]] > 24} continue
        lassign [$upper getAvgXY] found ux uy
        if {abs($ux - $x) + abs($uy - $y) > $reach} continue
        set arrival [pin_clock_arrival [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]] $clock slow]
        if {$arrival + $step - $mean <= $limit} { return $net }
    }
    return ""
}

# The inner insertion delay of the partition's timing view at the clock pin's slew, in ps: midway between its
# min and its max clock tree path for a rising edge, interpolated in the slew.
proc partition_clock_insertion {view slew} {
    set stream [open $view]
    set text [read $stream]
    close $stream
    set delays {}
    foreach kind {min max} {
        if {![regexp -- "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" \
                $text -> template values]} {
            error "$view has no $kind clock tree path"
        }
        if {![regexp -- "lu_table_template\\($template\\)\\s*\\x7b\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)" \
                $text -> index]} {
            error "$view has no table $template of the input slew"
        }
        set xs [split [string map {" " ""} $index] ,]
        set ys [split [string map {" " ""} $values] ,]
        set delay [lindex $ys end]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set x1 [lindex $xs $i]
            if {$slew <= $x1 || $i == [llength $xs] - 1} {
                set y0 [lindex $ys [expr {$i - 1}]]
                set y1 [lindex $ys $i]
                set delay [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Flat, the port budgets count from the mean clock arrival of both levels' registers, nine in ten of them the
# partitions'. On the routed wires of run top-23 at the slow corner the registers of partitions 0, 2, 3, 4 and 5
# stood 54 to 71 ps before the top's own (make clock-report), and the flat timing read the top's outputs 26.9 ps
# short and its inputs' hold 35.8 ps short. So a partition whose registers the clock reaches more than tolerance ps
# before the mean of the top's registers at the slow corner (its clock pin's arrival and its view's insertion delay)
# gets a chain of buffers ahead of its clock pin, one for every step ps of the gap, rounded. A partition late by
# as much is reported: nothing here makes its clock earlier.
proc align_partition_clocks {clock view tolerance step cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set arrivals [register_clock_arrivals $clock slow]
    set sum 0.0
    dict for {name entry} $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
    set mean [expr {$sum / [dict size $arrivals]}]
    set added 0
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lsu_bank"} { lappend partitions [$inst getName] }
    }
    foreach inst [lsort -dictionary $partitions] {
        set pin [get_pins $inst/clk]
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} { error "no slew of $clock at $inst/clk" }
        set inner [partition_clock_insertion $view $slew]
        set at [pin_clock_arrival $pin $clock slow]
        set gap [expr {$mean - $at - $inner}]
        set buffers 0
        if {$gap > $tolerance} {
            set buffers [expr {int(round($gap / $step))}]
            set driver ""
            foreach term [[[[$block findInst $inst] findITerm clk] getNet] getITerms] {
                if {[$term isOutputSignal]} { set driver $term }
            }
            if {$driver eq ""} { error "the clock net of $inst has no driver" }
            lassign [[$driver getInst] getLocation] x y
            for {set i 0} {$i < $buffers} {incr i} {
                set location [list [expr {double($x) / $dbu + 1.0 + ($i % 4) * 2.0}] [expr {double($y) / $dbu + ($i / 4) * 0.27}]]
                insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name ${inst}_clock_delay
                incr added
            }
        }
        puts [format "partition clock %s: pin %.1f ps, insertion %.1f ps at %.1f ps of slew, registers %.1f ps against the top's %.1f ps, %d buffers%s" \
            $inst $at $inner $slew [expr {$at + $inner}] $mean $buffers [expr {$gap < -$tolerance ? ", late" : ""}]]
    }
    return $added
}

# The sign-off holds the registers on port paths within 5% of the period of the clock's mean arrival at its
# registers (45.5 ps). On the routed wires of run top-18 at the slow corner the request stage's input registers
# stood 44 to 66 ps before the mean and the arbiter's L1 registers up to 60 ps before it, where the tree's
# estimates before the route had read them 16 to 35 ps later. So after the route, on the extracted wires, the
# port registers of each leaf that stand more than limit ps before the mean get a chain of buffers of their own
# at their centre, one for every step ps by which the earliest of them misses (at least one). Each buffer takes
# as much from the paths that these registers start, so no more is added than the limit asks. With the leaf
# buffers in the fences (run top-19) a few of the arbiter's port registers stood up to 55 ps late; a port
# register more than limit ps after the mean moves to the nearest leaf within 40 um whose registers stand
# 10 ps inside the limit on average, behind the same clock gate and edge (a first trial let fill registers
# move onto the leaf of a gated queue clock, and the workload failed on that netlist), or, with no such leaf,
# up its own branch of the tree (earlier_clock_net).
proc balance_port_registers {clock inputs outputs limit step cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ports [port_registers $inputs $outputs]
    set arrivals [register_clock_arrivals $clock slow]
    set sum 0.0
    dict for {name entry} $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
    set mean [expr {$sum / [dict size $arrivals]}]
    set early [dict create]
    set late {}
    set leaf_sum [dict create]
    set leaf_count [dict create]
    set lowest 1e9
    set highest -1e9
    set count 0
    dict for {name entry} $arrivals {
        lassign $entry pin arrival
        set offset [expr {$arrival - $mean}]
        set net [get_full_name [get_nets -of_objects $pin]]
        dict incr leaf_count $net
        dict set leaf_sum $net [expr {([dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] : 0.0) + $offset}]
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        incr count
        set lowest [expr {min($lowest, $offset)}]
        set highest [expr {max($highest, $offset)}]
        if {$offset < -$limit} {
            dict lappend early $net [list $pin $offset]
        } elseif {$offset > $limit} {
            lappend late [list $pin $offset]
        }
    }

    # Leaves for the late registers: driven by a buffer, 10 ps inside the limit on average. A leaf takes at most
    # four more registers in a round and no more than a sink cluster of the tree in all (24 clock pins): with no
    # such bound, round 3 of run top-23 moved 40 registers onto one BUFx4 leaf, and its 55 clock pins had up to
    # 114.5 ps of slew at the typical corner.
    set targets {}
    dict for {net sinks} $leaf_count {
        if {abs([dict get $leaf_sum $net] / $sinks) > $limit - 10.0 || $sinks >= 24} continue
        set db_net [$block findNet $net]
        if {$db_net eq "NULL"} continue
        set driver ""
        foreach term [$db_net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] found x y
        lappend targets [list $db_net $x $y [clock_source $db_net]]
    }
    set taken [dict create]
    set climbs [dict create]
    set moved 0
    set stranded {}
    foreach entry $late {
        lassign $entry pin offset
        set term [sta::sta_to_db_pin $pin]
        lassign [$term getAvgXY] found x y
        set source [clock_source [$term getNet]]
        set best ""
        set best_distance [expr {40.0 * $dbu}]
        foreach target $targets {
            lassign $target db_net tx ty target_source
            if {$target_source ne $source} continue
            set name [$db_net getName]
            set added [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]
            if {$added >= 4 || [dict get $leaf_count $name] + $added >= 24} continue
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$distance < $best_distance} {
                set best $db_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            # No leaf in reach: the register takes a buffer of its own from the first net up its branch that is
            # early enough (earlier_clock_net), shared by the late registers of its leaf that climb to the same
            # net. A first trial connected them to that net itself: 24 registers on a net of the tree's trunk
            # slowed every register under it by up to 300 ps (run top-24's eco layout).
            set upper [earlier_clock_net $clock [$term getNet] $source $mean [expr {$limit - 10.0}] $step [expr {60.0 * $dbu}] $x $y]
            if {$upper eq ""} {
                lappend stranded [format "%s %.1f" [get_full_name $pin] $offset]
                continue
            }
            # a net takes at most two such buffers, so that the tree above the leaves keeps its load
            set key [list [[$term getNet] getName] [$upper getName]]
            if {![dict exists $climbs $key]} {
                set branches_here [llength [lsearch -all -index 1 [dict keys $climbs] [$upper getName]]]
                if {$branches_here >= 2} {
                    lappend stranded [format "%s %.1f" [get_full_name $pin] $offset]
                    continue
                }
            }
            dict lappend climbs $key $pin
            continue
        }
        dict incr taken [$best getName]
        incr moved
        $term disconnect
        $term connect $best
    }
    set raised 0
    set branches 0
    dict for {key pins} $climbs {
        lassign $key leaf upper
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name port_early
        set driver ""
        foreach term [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { error "no buffer drives [get_full_name [lindex $pins 0]] after insert_buffer" }
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect [$block findNet $upper]
        incr raised [llength $pins]
        incr branches
    }
    foreach line $stranded { puts "port register left late, no earlier net in reach: $line ps" }

    set added 0
    set delayed 0
    dict for {net entries} $early {
        set sum_x 0.0
        set sum_y 0.0
        set first 0.0
        set pins {}
        foreach entry $entries {
            lassign $entry pin offset
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set first [expr {min($first, $offset)}]
            lappend pins $pin
        }
        set size [llength $pins]
        set buffers [expr {max(1, int(ceil((-$limit - $first) / $step)))}]
        set location [list [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]]
        for {set i 0} {$i < $buffers} {incr i} {
            insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name port_delay
            incr added
        }
        incr delayed $size
    }
    puts [format "port registers of %s: %d, %.1f to %.1f ps from the mean of %d registers (%.1f ps); %d early ones on %d leaves delayed by %d buffers, %d of %d late ones moved to another leaf, %d up their branch behind %d buffers, %d left" \
        $clock $count $lowest $highest [dict size $arrivals] $mean $delayed [dict size $early] $added $moved [llength $late] $raised $branches [llength $stranded]]
    return [expr {$added + $moved + $branches}]
}
