source flow/lsu_top/setup.tcl
read_top_timing slow
read_db $results/floorplan.odb
source $results/outline.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells in the strips, channels and notch border
# On run top-7 the workload's drop peaked at 22.5 mV (3.2%) in the busy upper rows of the south strip, whose
# rails fed cells up to 5.4 um from an M5 strap. Regridding that layout for the drop alone gave 12.0 mV with
# M5 straps every 5.4 um, and 10.1 mV (1.44%) with M6 straps twice as wide as well.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
    -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 1.5

# M7 straps run north over the partitions too, 20 um apart for each rail, about 7% of the M7 tracks. They
# stand in VSS and VDD pairs, and a pair crosses the middle of each partition, where the static analysis
# takes in the partition's current: on run top-18, whose VDD strap passed 0.3 um from the middle and whose
# VSS strap 10 um from it, the partitions' nodes read 6.6 mV of drop on VDD and 14.8 mV on VSS.
set partition_middle [expr {$west_strip + $bank_width / 2}]
set pair_offset [expr {fmod($partition_middle - 0.4, 20.0)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 20.0 -offset $pair_offset

# Mesh under the bumps. The bumps stand on a 50 um array from (25, 25) um, VDD and VSS alternating along
# both rows and columns, so each column of bumps holds both rails. M8 and M9 carry nothing else, and at
# 0.4 ohm a square single 1.6 um straps (run top-5) dropped 2 to 8% of the supply between the bumps and the
# strips. Straps may be at most 2 um wide there, so M8 has a 2 um strap of each rail every 12.5 um, and M9 a
# 2 um strap every 6 um, the rails alternating. A pad takes the three straps under it, two of one rail and
# one of the other, and the rail with two swaps from column to column. With 1 um or 2 um between straps
# of the two rails the grid builder left out every strap of the second rail (run top-21 had no VSS on M9).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
foreach {column first second} {25.0 VDD VSS 75.0 VSS VDD} {
    for {set strap 0} {$strap < 8} {incr strap} {
        set net [expr {$strap % 2 == 0 ? $first : $second}]
        add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 100.0 -offset [expr {$column - 6.0 + 6.0 * $strap}] \
            -nets $net
    }
}

# Vias above M6 are spread to the cut spacing of V6 to V8, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply straps meet the top's M7
define_pdn_grid -macro -name partition -cells lsu_bank -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies 1

write_db $results/pdn.odb
write_def $results/pdn.def
