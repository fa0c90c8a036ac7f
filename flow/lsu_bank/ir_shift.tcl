source flow/lsu_bank/setup.tcl

read_db $build/final.odb
read_timing_libraries typical
set ::clock_tree_built 1
read_sdc constraints/lsu_bank/shift.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build/final.spef

# shift at 100 MHz, every flip-flop and lockup latch changing state in every cycle
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity 1.0
set_power_activity -pins [all_registers -edge_triggered -output_pins] -activity 1.0
set_power_activity -pins [get_pins scan_lockup_*/Q] -activity 1.0
report_power

# The SRAM views give no usable power, so each SRAM is taken at the specification's estimate
# or at what its Liberty gives at 100 MHz, whichever is higher.
set estimate {fakeram_256x64 1.5e-3 fakeram7_64x256 1.5e-3 fakeram7_64x28 0.4e-3}
sta::with_output_to_variable report {report_power -instances [get_cells -filter "ref_name =~ fakeram*" -hierarchical *] -digits 6}
set liberty {}
foreach line [split $report \n] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name] && [string is double $total]} {
    dict set liberty $name $total
  }
}
foreach inst [macro_instances] {
  set power [expr {max([dict get $liberty [$inst getName]], [dict get $estimate [[$inst getMaster] getName]])}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  puts [format "sram: %s %.3f mW" [$inst getName] [expr {1000.0 * $power}]]
}

# the partition's share of the static drop, from its locked limits
set file [open signoff/lsu_bank.limits.toml]
regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $file] -> limit
close $file

# fed over the M6 supply pins at the typical corner's 0.7 V
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set over {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $build/ir_shift_$net.csv
  set file [open $build/ir_shift_$net.csv]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir_shift: %s %.3f%% (%.2f mV) at %s, limit %s%%" $net $percent [expr {1000.0 * $worst}] $place $limit]
  if {$percent > $limit} {
    lappend over $net
  }
}
if {[llength $over]} {
  error "static drop in scan shift over [set limit]% on [join $over { and }]"
}
