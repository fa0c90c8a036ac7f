# The last edit on the routed top, after the skew stage, on the parasitics of the sign-off's extractor
# (flow/extract.tcl), for the nets that still break the slew limit at the slow corner. First the driver is
# sized up within its own family and threshold flavour, to the smallest size that brings every load of the
# net within SLEW_TARGET ps while the loads of the net that feeds it stay within that too; a single load
# that no size brings within the target, and a net that a size mends by less than 5 ps, keep their driver.
# A net with a single load that still breaks the limit then gets repeaters on its own routed wire, as many
# as cut the wire into legs of at most SLEW_LEG um, each at the point of the wire nearest its even share
# that stands in open rows, where setup and hold at the load have SLEW_KEEP ps to spare. Then the route of
# what changed. env REPAIR_IN and REPAIR_OUT name the layouts before and after.
#
# On the final layout of run top-22, 87 of the 103 pins over the limit at the slow corner were scan enable
# pins of the fill stages and the arbiter's queue in the south strip, on five leaves of the scan enable's
# tree that a BUFx2, a BUFx5 or a BUFx6f drove with 14 to 30 loads along 100 to 150 um (up to 0.381 ns).
# scan_en is held constant in every mode, so these nets carry no timed path and their size changes no
# slack; the sign-off judges slew on them all the same. The other 16 pins were single loads at the end of
# 190 to 400 um of wire, most from a BUFx16f or a BUFx24, which a size does not mend: from the south strip
# up to the lower row channel (one ran 150 um up on M5 in the channel between partitions 1 and 6 and
# 125 um along the row channel), and from the lower row channels to the east edge of partitions 3 and 5.
# Their loads had 51 ps or more of setup and 64 ps or more of hold to spare. A trial of this stage on that
# layout sized five drivers and put 19 repeaters on 14 nets; on the sign-off's extraction no pin stayed over
# the limit at the slow or the fast corner, and setup (+2.6 ps) and hold (+1.4 ps) were as before.
source flow/lsu_top/setup.tcl
source tools/pnr_edit_hooks.tcl
read_top_timing {slow fast}
set in $::env(REPAIR_IN)
set out $::env(REPAIR_OUT)
set target $::env(SLEW_TARGET)
set leg $::env(SLEW_LEG)
set keep $::env(SLEW_KEEP)
read_db $results/$in.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $results/$in.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc slew_report {when} {
    foreach corner {slow fast} {
        puts "slew: $when, corner $corner"
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
    report_tns -digits 1
    report_tns -min -digits 1
}

# The sign-off judges slew on the scan enable's tree in every mode, so the case analysis of scan_en and
# test_mode is lifted while slews are read here; it is set again before the slacks are reported.
set held [get_ports {scan_en test_mode}]

# nets with a pin over the slew limit at the slow corner, and the count of those pins
proc slew_violators {file} {
    report_check_types -max_slew -violators -corner slow -digits 1 > $file
    set channel [open $file]
    set nets {}
    set pins 0
    while {[gets $channel line] >= 0} {
        # the report holds nothing when no pin breaks the limit, and every line that names a violation is read
        if {![string match {*(VIOLATED)*} $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            error "slew: unread line of the slew report $file: $line"
        }
        incr pins
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "slew: no pin $name of the slew report" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} { lappend nets [get_full_name $net] }
    }
    close $channel
    return [list $pins $nets]
}

# the largest slew, in ps, at the loads of a net (its input pins and the partitions' pins)
proc slew_at_loads {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# buffer and inverter sizes in order of strength; the kit's dont-use list still holds
set families {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# boxes that take no cell: the partitions and the hard blockages
proc slew_keepouts {block} {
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

proc slew_open {keepouts core x y} {
    lassign $core cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} { return 0 }
    foreach keepout $keepouts {
        lassign $keepout left bottom right upper
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $upper} { return 0 }
    }
    return 1
}

# The routed segments of each named net in a DEF, {x0 y0 x1 y1} in dbu on any layer; patches and vias
# add no length and are left out.
proc slew_wires {def names} {
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set wires [dict create]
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
        if {[regexp {(?:NEW|ROUTED) M\d \( (\d+) (\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)} $line -> x0 y0 x1 y1]} {
            if {$x1 eq "*"} { set x1 $x0 }
            if {$y1 eq "*"} { set y1 $y0 }
            if {[string is integer -strict $x1] && [string is integer -strict $y1]} {
                dict lappend wires $current [list $x0 $y0 $x1 $y1]
            }
        }
    }
    close $channel
    return $wires
}

# The path along a net's segments from the point nearest (sx, sy) to the point nearest (tx, ty), as a list of
# points {x y} in dbu, ends included: segments meet where an end of one lies on another (a via or a branch).
proc slew_route_path {segments sx sy tx ty} {
    set points [dict create]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        dict set points "$x0 $y0" 1
        dict set points "$x1 $y1" 1
    }
    set edges [dict create]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set on {}
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
            }
        }
        set on [lsort -real -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            set a [lindex $on [expr {$i - 1}] 1]
            set b [lindex $on $i 1]
            set length [expr {[lindex $on $i 0] - [lindex $on [expr {$i - 1}] 0]}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    set start ""
    set end ""
    foreach point [dict keys $points] {
        lassign $point x y
        set ds [expr {abs($x - $sx) + abs($y - $sy)}]
        set dt [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$start eq "" || $ds < $best_s} { set start $point; set best_s $ds }
        if {$end eq "" || $dt < $best_t} { set end $point; set best_t $dt }
    }
    if {$start eq ""} { return {} }
    # shortest path over the few hundred points of one net
    set distance [dict create $start 0]
    set previous [dict create]
    set open [list $start]
    set done [dict create]
    while {[llength $open]} {
        set best ""
        foreach point $open {
            if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} { set best $point }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        dict set done $best 1
        if {$best eq $end} break
        if {![dict exists $edges $best]} continue
        foreach edge [dict get $edges $best] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set through [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} { lappend open $next }
                dict set distance $next $through
                dict set previous $next $best
            }
        }
    }
    if {![dict exists $done $end]} { return {} }
    set path [list $end]
    set point $end
    while {[dict exists $previous $point]} {
        set point [dict get $previous $point]
        set path [linsert $path 0 $point]
    }
    return $path
}

# the points of a path every step dbu, each {distance x y}
proc slew_samples {path step} {
    set samples {}
    set walked 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set d 0} {$d < $length} {incr d $step} {
            set f [expr {double($d) / $length}]
            lappend samples [list [expr {$walked + $d}] [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
        }
        incr walked $length
    }
    if {[llength $path]} { lappend samples [list $walked {*}[lindex $path end]] }
    return $samples
}

# Repeaters on one net with a single load, along its routed wire from the driver to the load: as many as
# cut the wire into legs of at most leg dbu, each at the open sample of the wire nearest its even share and
# at least a fifth of a leg from the driver, the load and the repeater before it. A net whose load has less
# than keep ps of setup or hold is left. Returns the number of repeaters.
proc slew_repeat_net {name segments leg keep keepouts core} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
        if {[$term isInputSignal]} { lappend loads $term }
    }
    if {$driver eq "" || [llength $loads] != 1} {
        puts "slew: $name left: [llength $loads] loads"
        return 0
    }
    set load [lindex $loads 0]
    set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $keep || $hold < $keep} {
        puts [format "slew: %s left: setup %.1f ps, hold %.1f ps at its load" $name $setup $hold]
        return 0
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set path [slew_route_path $segments $dx $dy $lx $ly]
    set samples [slew_samples $path $dbu]
    if {[llength $samples] < 2} {
        puts "slew: $name left: no routed path from its driver to its load"
        return 0
    }
    set length [lindex $samples end 0]
    set count [expr {int(ceil(double($length) / $leg)) - 1}]
    if {$count < 1} {
        puts [format "slew: %s left: %.1f um of wire" $name [expr {double($length) / $dbu}]]
        return 0
    }
    set margin [expr {$leg / 5}]
    set placed {}
    set last 0
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {$i * double($length) / ($count + 1)}]
        set best ""
        foreach sample $samples {
            lassign $sample d x y
            if {$d < $last + $margin || $d > $length - $margin} continue
            if {![slew_open $keepouts $core $x $y]} continue
            if {$best eq "" || abs($d - $share) < abs([lindex $best 0] - $share)} { set best $sample }
        }
        if {$best eq ""} break
        lappend placed $best
        set last [lindex $best 0]
    }
    set master [[$driver getInst] getMaster]
    set cell [expr {[regexp {^BUF} [$master getName]] ? [$master getName] : "BUFx12f_ASAP7_75t_L"}]
    set pins [list $pin]
    set made_count 0
    foreach sample [lreverse $placed] {
        lassign $sample d x y
        set buffer_name "slew_repeater_${name}_${made_count}_"
        regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}net
        # the command appends a number to the name that it is given
        set made [get_cells -quiet ${buffer_name}*]
        if {[llength $made] != 1} { error "no single repeater named ${buffer_name}* on $name" }
        set pins [get_pins [get_full_name [lindex $made 0]]/A]
        incr made_count
    }
    set where [lmap sample $placed {format "(%.1f, %.1f) at %.0f um" [expr {[lindex $sample 1] / double($dbu)}] \
        [expr {[lindex $sample 2] / double($dbu)}] [expr {[lindex $sample 0] / double($dbu)}]}]
    puts [format "slew: %s, %.1f um of wire from %s: %d repeaters (%s) at %s" $name [expr {double($length) / $dbu}] \
        [[$driver getInst] getName] $made_count $cell [join $where {, }]]
    return $made_count
}

# A net with several loads that its driver's size does not bring within the target gets one buffer at the
# loads that stand over it, placed at their centre, or at the one of them nearest the centre when the centre
# lies in no open row; the buffer drives those loads and the driver only the buffer and the other loads.
# far is the list of {term slew} of the loads over the target, read with the case analysis lifted. A load
# with less than keep ps of setup or hold leaves the net as it is. Returns the number of buffers.
proc slew_split_net {name far keep keepouts core} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $name]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "" || [llength $far] < 1} {
        puts "slew: $name left: no driver or no load over the target"
        return 0
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach entry $far {
        set term [lindex $entry 0]
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        foreach slack [list [get_property $pin slack_max] [get_property $pin slack_min]] {
            if {[string is double -strict $slack] && $slack < $keep} {
                puts [format "slew: %s left: %.1f ps of slack at %s" $name $slack [get_full_name $pin]]
                return 0
            }
        }
        lappend pins $pin
        lassign [$term getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {round($sx / [llength $far])}]
    set cy [expr {round($sy / [llength $far])}]
    if {![slew_open $keepouts $core $cx $cy]} {
        set best ""
        foreach entry $far {
            lassign [[lindex $entry 0] getAvgXY] found x y
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {[slew_open $keepouts $core $x $y] && ($best eq "" || $d < $best)} {
                set best $d
                set nx $x
                set ny $y
            }
        }
        if {$best eq ""} {
            puts "slew: $name left: its loads over the target stand in no open row"
            return 0
        }
        set cx $nx
        set cy $ny
    }
    set master [[$driver getInst] getMaster]
    set cell [expr {[regexp {^BUF} [$master getName]] ? [$master getName] : "BUFx6f_ASAP7_75t_R"}]
    set buffer_name "slew_split_${name}_"
    regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}net
    if {[llength [get_cells -quiet ${buffer_name}*]] != 1} { error "no single buffer named ${buffer_name}* on $name" }
    puts [format "slew: %s, %d loads over the target (up to %.1f ps): a %s at (%.1f, %.1f) drives them" $name [llength $far] \
        [tcl::mathfunc::max {*}[lmap entry $far {lindex $entry 1}]] $cell [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    return 1
}

slew_report "before"
unset_case_analysis $held
set block [ord::get_db_block]
lassign [slew_violators $results/${out}_slew_before.rpt] pins nets
puts "slew: before, [llength $nets] nets with $pins pins over the limit at the slow corner"

remove_fillers
begin_edits
set sized 0
foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
        if {[$term isInputSignal]} { incr loads }
    }
    if {$driver eq "" || $loads < 1} {
        puts "slew: $name left for repeaters: driven by a port"
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size family flavour]
            || [$inst isFixed] || [$inst isDoNotTouch]} {
        puts "slew: $name left for repeaters: driver [$inst getName] is a $master"
        continue
    }
    set input [[$inst findITerm A] getNet]
    set sizes [dict get $families $family]
    set before [slew_at_loads $net]
    set input_before [slew_at_loads $input]
    set chosen ""
    foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
        set cell [get_lib_cells -quiet */${larger}_ASAP7_75t_$flavour]
        if {$cell eq "" || [get_property [lindex $cell 0] dont_use]} continue
        replace_cell [get_cells [$inst getName]] [lindex $cell 0]
        set slew [slew_at_loads $net]
        set input_slew [slew_at_loads $input]
        if {$input_slew > max($target, $input_before)} break
        set chosen $larger
        if {$slew <= $target} break
    }
    if {$chosen eq ""} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        puts [format "slew: %s left for repeaters: %s %s, %d loads, %.1f ps, no larger size keeps its input net" \
            $name [$inst getName] $master $loads $before]
        continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${chosen}_ASAP7_75t_$flavour] 0]
    set slew [slew_at_loads $net]
    if {$slew > $target && ($loads == 1 || $slew >= $before - 5.0)} {
        # a size that leaves a single load over the target, or gains less than 5 ps, is not worth its area and
        # leakage: such a wire wants repeaters
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
        puts [format "slew: %s left for repeaters: %s %s, %d loads, %.1f ps, %.1f ps at the largest size that keeps its input net" \
            $name [$inst getName] $master $loads $before $slew]
        continue
    }
    puts [format "slew: %s %s %s to %s, %d loads, %.1f to %.1f ps (input net %.1f to %.1f ps)" \
        $name [$inst getName] $master ${chosen}_ASAP7_75t_$flavour $loads $before [slew_at_loads $net] \
        $input_before [slew_at_loads $input]]
    incr sized
}
puts "slew: $sized drivers sized up"
lassign [slew_violators $results/${out}_slew_sized.rpt] pins nets
puts "slew: after sizing, [llength $nets] nets with $pins pins over the limit at the slow corner, wires as before"

set dbu [$block getDbUnitsPerMicron]
set core [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]]
set keepouts [slew_keepouts $block]
set wires [slew_wires $results/$in.def $nets]
# the loads over the target of each net with several loads, read before the case analysis is set again
set far_loads [dict create]
foreach name $nets {
    set net [$block findNet $name]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] < 2} continue
    set far {}
    foreach term $loads {
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $target} { lappend far [list $term $slew] }
    }
    dict set far_loads $name $far
}
set_case_analysis 0 $held
set repeaters 0
set splits 0
foreach name $nets {
    if {[dict exists $far_loads $name]} {
        incr splits [slew_split_net $name [dict get $far_loads $name] $keep $keepouts $core]
        continue
    }
    incr repeaters [slew_repeat_net $name [expr {[dict exists $wires $name] ? [dict get $wires $name] : {}}] \
        [expr {$leg * $dbu}] $keep $keepouts $core]
}
puts "slew: $repeaters repeaters, $splits buffers at the loads of nets with several"
unset_case_analysis $held
lassign [slew_violators $results/${out}_slew_repeated.rpt] pins nets
puts "slew: after the repeaters, [llength $nets] nets with $pins pins over the limit at the slow corner, new wires estimated"
set_case_analysis 0 $held
slew_report "after the edits, changed nets estimated"

set result [route_edits {-bottom_routing_layer M2 -top_routing_layer M7}]
puts "slew: route $result"
set left [mend_route]
puts "slew: $left router markers left"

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
