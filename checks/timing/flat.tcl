source checks/timing/link.tcl

# Unannotated drivers. A driver whose net reaches nothing (an unused adder carry) or that is a
# tie cell has nothing to time, so it is counted apart.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
set unannotated {}
set partial {}
set unloaded 0
set constant 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set kind unannotated
    set expected($kind) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set kind partial
    set expected($kind) $count
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    set inputs 1
    if {$driver ne ""} {
      set inputs [llength [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"]]
    } else {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    set ends 0
    if {$net ne ""} {
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$kind eq "partial"} {
      lappend partial $name
    } elseif {$ends <= 1} {
      incr unloaded
    } elseif {$inputs == 0} {
      incr constant
    } else {
      lappend unannotated $name
    }
  } else {
    error "unparsed line in the annotation report: $line"
  }
}
if {![info exists expected(unannotated)] || ![info exists expected(partial)]} {
  error "the annotation report lacks a count"
}
if {[llength $unannotated] + $unloaded + $constant != $expected(unannotated) || [llength $partial] != $expected(partial)} {
  error "the annotation report does not list as many drivers as it counts"
}

# slack and worst paths
proc worst_path {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $delay path is timed"
  }
  set end [lindex $ends 0]
  return [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set stream [open $::env(RESULT) w]
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "top_netlist $::env(TOP_NETLIST)"
puts $stream "top_parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $stream "bank_netlist $::env(BANK_NETLIST)"
puts $stream "bank_parasitics $::env(BANK_SPEF)"
puts $stream "setup_wns [format %.1f [worst_slack -max]]"
puts $stream "setup_tns [format %.1f [total_negative_slack -max]]"
puts $stream "setup_path [worst_path max]"
puts $stream "hold_wns [format %.1f [worst_slack -min]]"
puts $stream "hold_tns [format %.1f [total_negative_slack -min]]"
puts $stream "hold_path [worst_path min]"
puts $stream "unannotated [llength $unannotated] $unannotated"
puts $stream "partial [llength $partial] $partial"
puts $stream "unloaded $unloaded"
puts $stream "constant $constant"
puts $stream "empty_boxes $empty_boxes"
close $stream

# reports for the reader
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -format full_clock -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock -fields {slew cap fanout} -digits 1 >> $report
