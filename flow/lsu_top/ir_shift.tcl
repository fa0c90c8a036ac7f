source flow/lsu_top/setup.tcl
read_top_timing typical
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/lsu_top/shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $results/final.spef

# shift at 100 MHz, every flip-flop and lockup latch changing state in every cycle
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity 1.0
set_power_activity -pins [all_registers -edge_triggered -output_pins] -activity 1.0
set_power_activity -pins [get_pins scan_ring_lockup_*/Q] -activity 1.0

# the partitions' outputs come from their own flip-flops, which change state in every cycle too
set partitions {}
foreach cell [get_cells -filter "ref_name == lsu_bank" *] {
    lappend partitions [get_full_name $cell]
}
if {[llength $partitions] != 8} {
    error "expected 8 lsu_bank partitions, found [llength $partitions]"
}
set_power_activity -pins [get_pins -of_objects [get_cells $partitions] -filter "direction == output"] -activity 1.0

sta::with_output_to_variable report {report_power -digits 6}
puts $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]} {
    error "no total in the power report"
}

# The report puts the switching of the nets that the partitions drive on the partitions. Their own
# analysis counts their outputs, so this is taken out of the top's figure.
sta::with_output_to_variable report {report_power -instances [get_cells $partitions] -digits 6}
set driven 0.0
set found 0
foreach line [split $report \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> power name] && [string is double $power]
        && $name in $partitions} {
        set driven [expr {$driven + $power}]
        incr found
    }
}
if {$found != [llength $partitions]} {
    error "the power report lists $found of [llength $partitions] partitions"
}
set top_power [expr {$total - $driven}]

# Each partition draws the power of its own shift analysis as one figure, with its SRAMs at the
# powers that analysis gave them in place of their Liberty figures.
set bank_log $::env(BANK_BUILD)/ir_shift.log
if {![file exists $bank_log] || [file mtime $bank_log] < [file mtime $::env(BANK_BUILD)/final.odb]} {
    error "no shift analysis of the partition's final layout in $bank_log"
}
set file [open $bank_log]
set text [read $file]
close $file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> bank_total]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> bank_liberty_srams]} {
    error "no power report in $bank_log"
}
set bank_srams 0.0
set sram_count 0
foreach {line power} [regexp -all -inline -line {^sram: \S+ ([0-9.]+) mW$} $text] {
    set bank_srams [expr {$bank_srams + $power / 1000.0}]
    incr sram_count
}
if {$sram_count != 8} {
    error "$bank_log gives $sram_count SRAM powers, not 8"
}
set partition_power [expr {$bank_total - $bank_liberty_srams + $bank_srams}]
foreach inst $partitions {
    set_pdnsim_inst_power -inst $inst -power $partition_power
}
puts [format "shift power: top cells %.3f mW, partitions %.3f mW (8 x %.3f mW), total %.3f mW" \
    [expr {1000.0 * $top_power}] [expr {8000.0 * $partition_power}] [expr {1000.0 * $partition_power}] \
    [expr {1000.0 * ($top_power + 8 * $partition_power)}]]

# the top's share of the static drop, from its locked limits
set file [open signoff/lsu_top.limits.toml]
set found [regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $file] -> limit]
close $file
if {!$found} {
    error "no ir_drop_pct in signoff/lsu_top.limits.toml"
}

# The kit's wire values stop at M7, and the analysis stops on a layer without resistance. M8 and M9
# take the extraction rules' resistance at minimum width, about 0.34 and 0.36 ohm a square.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# Bumps on one 50 um array from (25, 25) um, VDD and VSS alternating along rows and columns, wherever the
# centre falls inside the L (as signoff/bumps.py). Each feeds the M9 straps under a 16 um pad, held at the
# typical corner's 0.7 V.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
set supply 0.7
set pitch 50.0
set bump_size 16.0
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set over {}
foreach {net parity volts} [list VDD 0 $supply VSS 1 0.0] {
    set file [open $results/ir_shift_$net.bumps w]
    set bumps 0
    for {set column 0} {(25.0 + $column * $pitch) * $dbu < [$die xMax]} {incr column} {
        for {set row 0} {(25.0 + $row * $pitch) * $dbu < [$die yMax]} {incr row} {
            if {($column + $row) % 2 != $parity} {
                continue
            }
            set x [expr {25.0 + $column * $pitch}]
            set y [expr {25.0 + $row * $pitch}]

            # inside when a line to the east crosses the outline's north-south edges an odd number of times
            set inside 0
            foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
                lassign $a x1 y1
                lassign $b x2 y2
                if {$x1 == $x2 && $x1 > $x * $dbu && ($y1 > $y * $dbu) != ($y2 > $y * $dbu)} {
                    set inside [expr {!$inside}]
                }
            }
            if {$inside} {
                puts $file "$x, $y, $bump_size, $volts"
                incr bumps
            }
        }
    }
    close $file
    puts "bumps: $net $bumps"

    analyze_power_grid -net $net -vsrc $results/ir_shift_$net.bumps -voltage_file $results/ir_shift_$net.csv
    set file [open $results/ir_shift_$net.csv]
    gets $file
    set worst -1.0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place "$inst ($x, $y)"
        }
    }
    close $file
    if {$worst < 0.0} {
        error "no voltages in $results/ir_shift_$net.csv"
    }
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "ir_shift: %s %.3f%% (%.2f mV) at %s, limit %s%%" $net $percent [expr {1000.0 * $worst}] $place $limit]
    if {$percent > $limit} {
        lappend over $net
    }
}
if {[llength $over]} {
    error "static drop in scan shift over [set limit]% on [join $over { and }]"
}
