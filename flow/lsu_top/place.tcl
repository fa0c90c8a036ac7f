source flow/lsu_top/setup.tcl
read_top_timing slow
read_db $results/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source $results/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Unit fences. A fence closes its rows to every other cell, so each strip keeps a band open along
# the partitions for the line-beat merges, the reset and register glue and the repeaters.
set band 12.0
set north_y [expr {$die_height - $north_strip}]
set fence_y [expr {$north_y + $band}]
set crossbar_x [expr {$notch_x - 200.0}]
set border_x [expr {$notch_x - $notch_border}]
set border_y [expr {$notch_y - $notch_border}]
set fences [list \
    request [list [list 0 $fence_y $crossbar_x $die_height]] {^u_req\.} \
    crossbar [list [list $crossbar_x $fence_y $notch_x $die_height]] {^(u_xbar\.|g_merge\W+\d\W+u_lbeat_stage\W+stage\W+2\W)} \
    arbiter [list [list [expr {$die_width / 2 - 150.0}] 0 [expr {$die_width / 2 + 150.0}] [expr {$south_strip - $band}]]] {^u_arb\.} \
    test [list [list 0 $south_strip [expr {$west_strip - 8.0}] $north_y]] {^u_(ring|tap|bist|reset\.(u_reset_sync|u_reset_clocked|stretch\w*))\W}]

# Column registers. The first line-beat register and the line request register of each column of
# the north leg sit right above the bank pins that they serve (line-beats at 20 to 126 um of the bank's
# width, line requests at 126 to 188 um), so both buses run straight up the column on M7. Those of
# banks 6 and 7 sit at the corner of the notch border, where the buses turn north.
set column_height 6.48
for {set column 0} {$column < 2} {incr column} {
    set x0 [expr {$west_strip + $column * $column_step}]
    set y1 [expr {$north_y + $column_height}]
    lappend fences beats$column [list [list [expr {$x0 + 15.0}] $north_y [expr {$x0 + 126.0}] $y1]] \
        "^g_merge\\W+$column\\W+u_lbeat_stage\\W+stage\\W+1\\W"
    lappend fences requests$column [list [list [expr {$x0 + 126.0}] $north_y [expr {$x0 + $bank_width}] $y1]] \
        "^g_group\\W+$column\\W+u_lreq_stage\\W"
}
lappend fences corner [list [list $border_x $border_y $notch_x [expr {$notch_y - $band}]]] \
    {^g_(merge\W+2\W+u_lbeat_stage\W+stage\W+1|group\W+2\W+u_lreq_stage)\W}

# Both fill registers of every bank sit in the south band under the column's fill pins (55 to 188 um of
# the bank's width), so the fills of the upper banks run straight up the column on M7 to their pins.
# Left free on run top-10, the second registers of the upper banks spread over the west strip and the
# north leg, and the 264 wires of partition 4's ran sideways through the row channel above partition 2,
# where global routing overflowed; fenced in the top rows of the channels under their banks (runs top-11A
# and top-11B), they crowded out the channel's repeaters. The arbiter keeps its round-robin loop short
# in the middle of the south strip.
set fill_y0 [expr {$south_strip - $band}]
foreach {group banks x0 x1} [list \
        0 {0 2 4} [expr {$west_strip + 55.0}] [expr {$west_strip + 188.0}] \
        1 {1 3 5} [expr {$west_strip + $column_step + 55.0}] [expr {$west_strip + $column_step + 188.0}] \
        2 {6 7} [expr {$west_strip + 2 * $column_step + 55.0}] [expr {$die_width - 2.0}]] {
    lappend fences fills$group [list [list $x0 $fill_y0 $x1 $south_strip]] \
        "^g_(group\\W+$group\\W+u_fill_stage|bank_port\\W+([join $banks |])\\W+u_(fill_bank_stage|fill_valid_stage))\\W"
}

# Synthesis keeps the unit's name on registers alone. The logic in front of a unit's registers
# joins that unit, unless it also feeds another unit.
set owner [dict create]
foreach {name boxes pattern} $fences {
    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            dict set owner $inst $name
            lappend queue $inst
        }
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set inst [lindex $queue $next]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock]} continue
                if {![dict exists $owner $source]} {
                    dict set owner $source $name
                    lappend queue $source
                } elseif {[dict get $owner $source] ne $name} {
                    dict set owner $source several
                }
            }
        }
    }
}

# The inverter or buffer right behind a fenced register stays with it, so that a column's line
# requests leave from above the column.
dict for {inst name} $owner {
    if {$name eq "several" || ![[$inst getMaster] isSequential]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set follower [$load getInst]
            if {![$load isInputSignal] || [dict exists $owner $follower]} continue
            if {[regexp {^(INV|BUF)} [[$follower getMaster] getName]]} {
                dict set owner $follower $name
            }
        }
    }
}

foreach {name boxes pattern} $fences {
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    dict set groups $name $group
}
set counts [dict create]
dict for {inst name} $owner {
    if {$name eq "several"} continue
    [dict get $groups $name] addInst $inst
    dict incr counts $name
}
dict for {name count} $counts {
    puts "fence $name: $count cells"
}

# The channels between partitions hold the partitions' pins and the wires that turn into them. The row
# channels are kept free of logic in global placement and take the repeaters of the buses that leave the
# partitions' north edges. The column channels take no cells beside the partitions: repeaters that later repairs
# legalized there pulled the north leg's line-beats off their columns, across partitions that have no horizontal tracks. Their
# blockages leave out the end caps, which stand 1 um from the partitions, and the crossings with the row channels.
set leg_x1 [expr {$west_strip + $column_step + $bank_width}]
for {set row 0} {$row < 2} {incr row} {
    set y0 [expr {$south_strip + $row * $row_step + $bank_height}]
    create_blockage -region [list $west_strip $y0 $leg_x1 [expr {$south_strip + ($row + 1) * $row_step}]] -soft
}
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$west_strip + $column * $column_step + $bank_width}]
    set rows [expr {$column ? 1 : 3}]
    for {set row 0} {$row < $rows} {incr row} {
        set y0 [expr {$south_strip + $row * $row_step}]
        create_blockage -region [list [expr {$x0 + 1.6}] $y0 [expr {$west_strip + ($column + 1) * $column_step - 1.6}] \
            [expr {$y0 + $bank_height}]]
    }
}

# placement
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# The row channels were closed to global placement alone; legalization treats a soft blockage as
# closed too and pushed the repeaters moved there out to the strips.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# Repairs leave the repeaters of the line-beats of the lower banks in the side channels and the west strip,
# the nearest free rows, and the buses then jog back over partitions that have no horizontal tracks. Each
# repeater is moved onto the track of its pin instead: the first into the channel above the bank, the
# next into the channel above that, and the rest into the north strip under the merge registers.
set channels {}
for {set row 0} {$row < 2} {incr row} {
    lappend channels [expr {$south_strip + $row * $row_step + $bank_height + 0.5 * ($row_step - $bank_height)}]
}
lappend channels [expr {$north_y + $column_height + 1.0}]
set moved 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "lsu_bank"} continue
    regexp {(\d+)\D*$} [$bank getName] -> number
    if {$number > 3} continue
    foreach term [$bank getITerms] {
        if {![regexp {^lbeat_(valid|half|data|mask|nonres)} [[$term getMTerm] getName]]} continue
        set x [lindex [$term getAvgXY] 1]
        set net [$term getNet]
        set channel [expr {$number / 2}]
        while {$net ne "NULL"} {
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend loads $load }
            }
            if {[llength $loads] != 1} break
            set repeater [[lindex $loads 0] getInst]
            if {![regexp {^(rebuffer|load_slew|max_length)} [$repeater getName]]} break
            set y [lindex $channels [expr {min($channel, 2)}]]
            $repeater setLocation $x [expr {round($y * $dbu)}]
            incr moved
            incr channel
            set net [[$repeater findITerm Y] getNet]
        }
    }
}
puts "line-beat repeaters moved onto their tracks: $moved"
move_off_partitions
merge_stacked_repeaters 10
strengthen_long_drivers 80

# Repairs put a new buffer into the group of its driver, and legalization would then pull a repeater
# of a long wire back into that fence, hundreds of microns off its wire. A new cell joins the fence
# that it stands in instead, or none.
foreach inst [$block getInsts] {
    if {[dict exists $owner $inst] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set home ""
    foreach {name boxes pattern} $fences {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
                set home $name
            }
        }
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] ne $home} {
        $group removeInst $inst
        set group NULL
    }
    if {$home ne "" && $group eq "NULL"} {
        [dict get $groups $home] addInst $inst
    }
}
detailed_placement
check_placement
report_utilization

write_db $results/place.odb
write_def $results/place.def

# timing, slow corner with derates and uncertainty
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 200 -format end > $results/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt
report_design_area

# congestion
global_route -allow_congestion -verbose -congestion_iterations 3 -congestion_report_file $results/place_congestion.rpt
write_guides $results/place.guide
