add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, then straps on M5 and M6; the M6 straps are the partition's supply pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, reached from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# A tag macro draws its current from a far smaller area than the other SRAMs, so it gets wide,
# dense straps of its own. They replace the core straps over it and are fed by the M6 straps
# that cross it.
define_pdn_grid -name tag -macro -cells fakeram7_64x28 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid tag -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 1.0
# The macros' supply bars on M4 are 96 nm tall, and the via rule for wide straps filled them with a via
# whose M4 was 96 nm tall too, an even multiple of the layer's minimum width (M4.W.3): the top's whole
# sign-off runs on runs top-15 and top-18 found 751 and 641 such markers, all on the tag macros of its
# partitions. With that rule barred the tag straps land on the bars with three-cut vias whose M4 is 24 nm.
add_pdn_connect -grid tag -layers {M4 M5} -dont_use_vias {M5_M4widePWR.*}
add_pdn_connect -grid tag -layers {M5 M6}

pdngen
