source flow/lib/libraries.tcl
source checks/timing/common.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)

# the routed bank alone, or the top linked flat over the bank netlists
if {$level eq "lsu_bank"} {
  foreach path [list $::env(BANK_DB) $::env(BANK_SPEF)] {
    need_file $path
  }
  read_db $::env(BANK_DB)
  read_timing_libraries $corner
  set ::clock_tree_built 1
  read_sdc constraints/lsu_bank/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(BANK_SPEF)
  set banks {}
} else {
  source checks/timing/link.tcl
}

# Late arrival of the clock's rising edge at a pin, with the corner's derates. The earlier of the
# two transitions at the pin is taken, so a pin behind an inverting clock cell counts from that same edge.
proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  foreach value [list $rise $fall] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "the clock does not reach [get_full_name $pin]"
    }
  }
  return [expr {min($rise, $fall)}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set least [lindex $sorted 0]
  set most [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [format %.1f $least] [format %.1f $most] [format %.1f [expr {$most - $least}]] [format %.1f $mean]]
}

# clock pins of registers and SRAMs, by the partition that holds them
set prefixes {}
foreach bank $banks {
  lappend prefixes [get_full_name $bank]/
}
set clock_rows {}
set partition_rows {}
foreach name $::env(CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "no clock $name in $level"
  }
  set registers {}
  set memories {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set owner top
    set pin_name [get_full_name $pin]
    foreach prefix $prefixes {
      if {[string first $prefix $pin_name] == 0} {
        set owner [string range $prefix 0 end-1]
      }
    }
    if {[get_property [get_property $pin instance] is_memory]} {
      dict lappend memories $owner [arrival $pin]
    } else {
      dict lappend registers $owner [arrival $pin]
    }
  }
  if {[dict size $registers] == 0} {
    error "clock $name reaches no register in $level"
  }

  lassign [spread [concat {*}[dict values $registers]]] count least most skew
  lassign [spread [concat {*}[dict values $memories]]] memory_count memory_least memory_most
  lappend clock_rows [list $level $corner $name $count $least $most $skew $memory_count $memory_least $memory_most]

  # partitions against the top's own registers
  if {$level eq "lsu_bank" || ![dict exists $registers top]} continue
  lassign [spread [dict get $registers top]] count least most skew top_mean
  lappend partition_rows [list $name "top's own" - $count $least $most $top_mean 0.0]
  foreach bank $banks {
    set bank_name [get_full_name $bank]
    if {![dict exists $registers $bank_name]} continue
    set pin_arrival [format %.1f [arrival [get_pins $bank_name/clk]]]
    lassign [spread [dict get $registers $bank_name]] count least most skew mean
    lappend partition_rows [list $name $bank_name $pin_arrival $count $least $most $mean [format %.1f [expr {$mean - $top_mean}]]]
  }
}

set stream [open $::env(RESULT) w]
foreach row $clock_rows {
  puts $stream [list clock {*}$row]
}
foreach row $partition_rows {
  puts $stream [list partition $corner {*}$row]
}
close $stream

set report $::env(REPORT)
report_clock_latency -digits 1 > $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
