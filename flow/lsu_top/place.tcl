source flow/lsu_top/setup.tcl
read_db $results/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source $results/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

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
    crossbar [list [list $crossbar_x $fence_y $notch_x $die_height]] {^u_xbar\.} \
    arbiter [list [list 0 0 $die_width [expr {$south_strip - $band}]]] {^u_arb\.} \
    test [list [list 0 $south_strip [expr {$west_strip - 8.0}] $north_y]] {^u_(ring|tap|bist)\.} \
    border [list [list $border_x $border_y $die_width [expr {$notch_y - $band}]]] {^g_(group|merge)\W+2\W}]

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

# The channels between partitions hold the partitions' pins and the wires that turn into them,
# so they are kept free of logic in global placement. Repeaters may still be legalized there.
set leg_x1 [expr {$west_strip + $column_step + $bank_width}]
for {set row 0} {$row < 2} {incr row} {
    set y0 [expr {$south_strip + $row * $row_step + $bank_height}]
    create_blockage -region [list $west_strip $y0 $leg_x1 [expr {$south_strip + ($row + 1) * $row_step}]] -soft
}
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$west_strip + $column * $column_step + $bank_width}]
    set y1 [expr {$column ? $south_strip + $bank_height : $south_strip + 2 * $row_step + $bank_height}]
    create_blockage -region [list $x0 $south_strip [expr {$west_strip + ($column + 1) * $column_step}] $y1] -soft
}

# placement
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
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
