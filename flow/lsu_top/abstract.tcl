source flow/lsu_top/setup.tcl
set view $::env(ABSTRACT_VIEW)
set out $::env(ABSTRACT_OUT)

# one corner a session, or every view gets the slow clock-to-output
if {$view eq "lef"} {
    read_db $results/final.odb
    write_abstract_lef -bloat_occupied_layers $out/lsu_top.lef
    exit
}

read_top_timing $view
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/final.spef
write_timing_model -library_name lsu_top_$view $out/lsu_top_$view.lib
