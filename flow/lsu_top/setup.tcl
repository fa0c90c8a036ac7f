set_thread_count 4
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

source flow/lib/libraries.tcl
source flow/lib/checks.tcl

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

# The top has only vertical tracks over the partitions, so a cell that a repair or the tree builder
# leaves over a partition or in a closed channel is moved straight up or down into the nearest open
# rows. Legalized sideways instead, it drew its wires across a partition. A repeater of a partition's
# pin on its north or south edge first goes onto that pin's track.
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
    set core [$block getCoreArea]
    set top [$core yMax]

    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        set width [$master getWidth]
        set height [$master getHeight]
        lassign [$inst getLocation] x0 y0
        set x $x0
        set y $y0
        if {[regexp {^(BUF|INV)} [$master getName]] && [$inst getGroup] eq "NULL"} {
            set x [partition_pin_x $inst $x]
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

proc partition_pin_x {inst x} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
        foreach pin [$net getITerms] {
            set other [$pin getInst]
            if {![[$other getMaster] isBlock]} continue
            set box [$other getBBox]
            lassign [$pin getAvgXY] found pin_x pin_y
            set edge [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
            if {$found && ($pin_y >= [$box yMax] - $edge || $pin_y <= [$box yMin] + $edge)} {
                return [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
            }
        }
    }
    return $x
}
