source flow/lib/libraries.tcl
set view $::env(ABSTRACT_VIEW)
set out $::env(ABSTRACT_OUT)

read_db $::env(ABSTRACT_DB)
set design [[ord::get_db_block] getName]

# one corner a session, or every view gets the slow clock-to-output
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  read_timing_libraries $view
  read_sdc $::env(ABSTRACT_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
}
