# Static drop of the workload on a final layout, with the instance powers of a sign-off power run, on the
# layout's own grid or on a grid rebuilt with other straps. The signal wires are taken off first, since
# the rebuilt grid must not stop at them; the drop does not depend on them.
# env IR_DB (a final .odb), IR_POWER (power/instances.tsv of a sign-off run), IR_OUT (prefix of the
# voltage files), IR_REGRID (1 to rebuild the grid) and the straps' figures GRID_M5_WIDTH, GRID_M5_PITCH,
# GRID_M6_PITCH, GRID_M7_PITCH (defaults as in flow/lsu_top/pdn.tcl)
source flow/lsu_top/setup.tcl
read_top_timing typical
read_db $::env(IR_DB)
set block [ord::get_db_block]
source $results/outline.tcl

proc figure {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

if {[figure IR_REGRID 0]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        }
    }
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width [figure GRID_M5_WIDTH 0.12] -spacing 0.072 \
        -pitch [figure GRID_M5_PITCH 5.4] -offset 1.5
    add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch [figure GRID_M6_PITCH 10.8] -offset 1.5
    set m7_pitch [figure GRID_M7_PITCH 20.0]
    set pair_offset [expr {fmod($west_strip + $bank_width / 2 - 0.4, $m7_pitch)}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $pair_offset
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
    foreach {net centre} {VDD 25.0 VSS 50.0} {
        foreach shift {-6.0 0.0 6.0} {
            add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset [expr {$centre + $shift}] -nets $net
        }
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
    define_pdn_grid -macro -name partition -cells lsu_bank -voltage_domains CORE -halo 1.0 -grid_over_boundary
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
    pdngen
}

set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
source $platform/setRC.tcl

# the top's cells at the sign-off run's powers, each partition at its own run's
set file [open $::env(IR_POWER)]
set columns [split [gets $file] \t]
set name_column [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} {
    error "no instance or total_w column in $::env(IR_POWER)"
}
set cells 0
set missing 0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set inst [$block findInst [lindex $fields $name_column]]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [lindex $fields $power_column]
    incr cells
}
close $file
puts "ir_grid: $cells cells powered, $missing of the power run's instances not in the layout"
foreach cell [get_cells -filter "ref_name == lsu_bank" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power 0.03224
}

# bumps as signoff/bumps.py places them, each a 16 um pad at the typical corner's 0.7 V
set supply 0.7
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net start_x start_y volts} [list VDD 25.0 25.0 $supply VSS 50.0 25.0 0.0] {
    set file [open $::env(IR_OUT)_$net.bumps w]
    for {set x $start_x} {$x * 1000 < [$die xMax]} {set x [expr {$x + 50.0}]} {
        for {set y $start_y} {$y * 1000 < [$die yMax]} {set y [expr {$y + 50.0}]} {
            set inside 0
            foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
                lassign $a x1 y1
                lassign $b x2 y2
                if {$x1 == $x2 && $x1 > $x * 1000 && ($y1 > $y * 1000) != ($y2 > $y * 1000)} {
                    set inside [expr {!$inside}]
                }
            }
            if {$inside} { puts $file "$x, $y, 16.0, $volts" }
        }
    }
    close $file
    analyze_power_grid -net $net -vsrc $::env(IR_OUT)_$net.bumps -voltage_file $::env(IR_OUT)_$net.csv
    set file [open $::env(IR_OUT)_$net.csv]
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
        error "no voltages in $::env(IR_OUT)_$net.csv"
    }
    puts [format "ir_grid: %s %.3f%% (%.2f mV) at %s" $net [expr {100.0 * $worst / $supply}] [expr {1000.0 * $worst}] $place]
}
