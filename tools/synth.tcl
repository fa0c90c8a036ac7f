set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "$env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set out $env(SYNTH_OUT)
set stem [file rootname $out]
file mkdir [file dirname $out]

# slow corner, all three threshold flavours
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# memories and hardened blocks last, since the first library sets the units
foreach ram {fakeram7_64x28 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$ram.lib
}
if {[info exists env(BLACKBOX_LIBS)]} {
  foreach lib $env(BLACKBOX_LIBS) { read_liberty $lib }
}

# cells with no scan twin, fractional sizes and scan cells themselves
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx* SDF* ICGx*DC*}

set_thread_count $env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $env(DESIGN_TOP) -ignore_assertions {*}$env(DESIGN_FILES)
link_design $env(DESIGN_TOP)

# instantiated clock gates stay, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $env(DESIGN_SDC)

# a higher price on leaky twins holds the SLVT share down
set_layout_estimate -figures {leak_price 0.25}

synthesize -stages $stem.stages
report_results
report_results > $stem.results.txt
report_cell_usage -flat > $stem.cells.txt
report_estimate -path_count 4 > $stem.estimate.txt
write_register_record $stem.registers.tsv
write_netlist -flat $out
