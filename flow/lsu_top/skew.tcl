# The last edit on the routed top, on the parasitics of the sign-off's extractor (flow/extract.tcl): a register
# whose setup still misses after the rounds of repair gets its clock a little later, by a buffer of its own on
# its clock pin, where the paths that it starts and its own hold have room for it; a port register, whose clock
# the balance of the port registers set, loses one hold buffer of its input path instead. Then the route of what
# changed. env REPAIR_IN and REPAIR_OUT name the layouts before and after, SKEW_SETUP_TARGET the setup to
# reach and SKEW_KEEP the slack, in ps, that the register's hold and the paths from it keep.
#
# On run top-22 rounds 6 and 7 both ended at -2.2 ps on u_req.s1_lead_bank[1], a path of SLVT cells from a
# port register of the request stage whose clock the balance of the port registers had delayed by a buffer.
# With that register's clock delayed, the last miss was -0.6 ps at u_arb.fill_data[182], a port register with
# 56.5 ps of hold.
source flow/lsu_top/setup.tcl
source tools/pnr_edit_hooks.tcl
read_top_timing {slow fast}
set in $::env(REPAIR_IN)
set out $::env(REPAIR_OUT)
set target $::env(SKEW_SETUP_TARGET)
set keep $::env(SKEW_KEEP)
read_db $results/$in.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $results/$in.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc skew_report {when} {
    foreach corner {slow fast} {
        puts "skew: $when, corner $corner"
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 1
    }
    report_tns -digits 1
    report_tns -min -digits 1
}

# the worst setup slack of the paths that a register starts, over its outputs
proc skew_launch_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet [get_full_name $inst]/*] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# hold buffers of a chain that ends at pin, each with this one load, nearest the end first (as in tune.tcl)
proc skew_hold_chain {pin} {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
            if {[$other isInputSignal]} { incr loads }
        }
        if {$driver eq "" || $loads != 1} break
        set inst [$driver getInst]
        if {![regexp {^hold} [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]
            || [$inst isDoNotTouch]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# the largest early arrival of a pin at a corner, over both edges and every clock
proc skew_early {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set early {}
    foreach {all e l} [regexp -all -inline {([-0-9.e]+):([-0-9.e]+)} $text] { lappend early $e }
    if {![llength $early]} { error "no arrival at [get_full_name $pin] at the corner $corner" }
    return [tcl::mathfunc::min {*}$early]
}

skew_report "before"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
begin_edits

# port registers stay where the balance put them, within the sign-off's limit of the clock's mean
set ports [port_registers [get_ports -filter "direction == input" {req_* l1_*}] \
    [get_ports -filter "direction == output" {req_* ret_* l1_*}]]
set delayed 0
set trimmed {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $target -sort_by_slack] {
    set pin [get_property $path endpoint]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} continue
    set db_inst [$term getInst]
    set clock [$db_inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[dict exists $ports [get_full_name [$pin instance]]]} {
        # a port register keeps its clock, and may lose one hold buffer of its input path instead
        set setup [get_property $path slack]
        set hold [get_property $pin slack_min]
        set chain [skew_hold_chain $pin]
        set taken ""
        if {[llength $chain]} {
            set name [[lindex $chain 0] getName]
            set loss [expr {[skew_early [get_pins $name/Y] fast] - [skew_early [get_pins $name/A] fast]}]
            if {$hold - $loss >= $keep} { set taken $name }
        }
        if {$taken eq ""} {
            puts [format "skew: %s left: a port register, hold %.1f ps" [get_full_name $pin] $hold]
            continue
        }
        lappend trimmed $taken
        puts [format "skew: %s setup %.1f ps, hold %.1f ps: a port register, hold buffer %s to go" \
            [get_full_name $pin] $setup $hold $taken]
        continue
    }
    set inst [get_cells [$db_inst getName]]
    set setup [get_property $path slack]
    set hold [get_property $pin slack_min]
    set launch [skew_launch_slack $inst]
    set need [expr {$target - $setup}]
    if {$hold < $keep + $need || $launch < $keep + $need} {
        puts [format "skew: %s setup %.1f ps left: hold %.1f ps, paths from it %.1f ps" [get_full_name $pin] $setup $hold $launch]
        continue
    }
    lassign [$clock getAvgXY] found x y
    set name "skew_delay_${delayed}_"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$db_inst getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}net
    set made [get_cells -quiet ${name}*]
    if {[llength $made] != 1} { error "no single clock buffer named ${name}* for [$db_inst getName]" }
    puts [format "skew: %s setup %.1f ps, hold %.1f ps, paths from it %.1f ps: clock delayed by %s" \
        [get_full_name $pin] $setup $hold $launch [get_full_name [lindex $made 0]]]
    incr delayed
}
puts "skew: $delayed registers clocked later"
if {[llength $trimmed]} {
    # remove_buffers strips every buffer when a name matches nothing, so the count is checked
    set before [llength [$block getInsts]]
    remove_buffers {*}$trimmed
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed > [llength $trimmed]} { error "remove_buffers took out $removed cells for [llength $trimmed] hold buffers" }
    puts "skew: $removed hold buffers taken off at port registers"
}
skew_report "after the edits, changed nets estimated"

set result [route_edits {-bottom_routing_layer M2 -top_routing_layer M7}]
puts "skew: route $result"
set left [mend_route]
puts "skew: $left router markers left"

# fill as in the route stage
set fill_cells {}
foreach flavour $threshold_flavours {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_supplies 1
drt::check_drc -output_file $results/${out}_drc.rpt
check_placement -verbose

write_db $results/$out.odb
write_def $results/$out.def
