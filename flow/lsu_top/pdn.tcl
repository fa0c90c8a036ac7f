source flow/lsu_top/setup.tcl
read_top_timing slow
read_db $results/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells in the strips, channels and notch border
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# M7 straps run north over the partitions too, 20 um apart for each rail, about 7% of the M7 tracks
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 5.0

# mesh under the bumps, 50 um apart for each rail, VDD at 25 um from the origin and VSS 25 um after it
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 25.0 -starts_with POWER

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
