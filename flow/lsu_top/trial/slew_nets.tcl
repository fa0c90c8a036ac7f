# Nets over the slew limit at the slow corner, with their driver, span and routed length.
# env PROBE_DB (a routed .odb), PROBE_SPEF (its parasitics from flow/extract.tcl),
# PROBE_OUT (the report and the table are written to PROBE_OUT.rpt and PROBE_OUT.tsv)
source flow/lsu_top/setup.tcl
read_top_timing slow
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(PROBE_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_thread_count 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_check_types -max_slew -violators -digits 1 > $::env(PROBE_OUT).rpt
set file [open $::env(PROBE_OUT).rpt]
set nets [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin slew]} {
        set found [get_pins -quiet $pin]
        if {$found eq ""} {
            error "pin $pin of the slew report not found"
        }
        dict lappend nets [get_full_name [get_nets -of_objects $found]] $slew
    }
}
close $file

set table [open $::env(PROBE_OUT).tsv w]
puts $table "net\tpins\tworst_ps\tdriver\tcell\tx\ty\tloads\tspan_um\twire_um"
dict for {name slews} $nets {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    set driver -
    set cell -
    set dx 0
    set dy 0
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$term isOutputSignal]} {
            set driver [[$term getInst] getName]
            set cell [[[$term getInst] getMaster] getName]
            set dx [expr {$x / double($dbu)}]
            set dy [expr {$y / double($dbu)}]
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts $table [format "%s\t%d\t%.1f\t%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%.1f" $name [llength $slews] \
        [tcl::mathfunc::max {*}$slews] $driver $cell $dx $dy [expr {[llength [$net getITerms]] - 1}] $span $length]
}
close $table
puts "slew_nets: [dict size $nets] nets, [llength [concat {*}[dict values $nets]]] pins over the limit"
