source flow/lsu_bank/setup.tcl

read_db $build/place.odb
read_timing_libraries {slow fast}
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The SRAM clock pins are taken off before the tree is built and hung on its last level after.
# Left on, the tree builder gives them a branch of their own, clocked far ahead of the flops.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach inst [macro_instances] {
  set term [$inst findITerm clk]
  $term disconnect
  lappend macro_clocks $term
}

# register tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# leaf nets of the free-running tree, those that clock flops and no gate lies ahead of
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend nets [[[$term getInst] findITerm Y] getNet]
    } elseif {[string match SDF* [$master getName]] && $net ni $leaves} {
      lappend leaves $net
    }
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, of the cell of the leaf buffer that
# stands nearest and fed from the same net, so it lies at the level of the leaves. Hung on a
# leaf directly, the 25 fF of an SRAM clock pin slowed that leaf's edges past the slew limit.
set units [$block getDbUnitsPerMicron]
foreach term $macro_clocks {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$driver getInst]
          set best_distance $distance
        }
      }
    }
  }
  set feed [[$best findITerm A] getNet]
  $term connect $feed

  # just outside the halo on the side that the pin faces
  set macro [$term getInst]
  set outline [$macro getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {double([$outline xMin]) / $units - $macro_halo - 1.0}]
  } else {
    set buffer_x [expr {double([$outline xMax]) / $units + $macro_halo}]
  }
  set pin "[$macro getName]/[[$term getMTerm] getName]"
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $pin] \
    -location [list $buffer_x [expr {double($y) / $units}]] -buffer_name sram_clock_buffer -net_name sram_clock
  puts "clock: [$macro getName] behind a [[$best getMaster] getName] on [$feed getName], [expr {$best_distance / 1000.0}] um from [$best getName]"
}

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# setup at the slow corner, hold at both, the SRAM inputs with their 50 ps of hold time
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# Hold is checked once more under the shift constraints, where test_mode opens the clock gates
# and the reset comes from its pin. Setup at 10 ns needs nothing.
read_sdc constraints/lsu_bank/shift.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 5
read_sdc $sdc
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_utilization
write_db $build/clock.odb
