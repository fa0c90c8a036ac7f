source flow/lib/libraries.tcl
set view $::env(ABSTRACT_VIEW)
set out $::env(ABSTRACT_OUT)
set spef $::env(ABSTRACT_SPEF)

read_db $::env(ABSTRACT_DB)
set design [[ord::get_db_block] getName]

# one corner a session, or every view gets the slow clock-to-output
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

read_timing_libraries $view
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $platform_dir/setRC.tcl

# the routed bank carries its tree and extracted wires, the placed one ideal clocks
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
