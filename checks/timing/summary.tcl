source checks/timing/common.tcl

lassign $argv summary limit config corners
set results [lrange $argv 4 end]

# the modes that sign-off times
need_file $config
set stream [open $config]
set table ""
set tables 0
set modes {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(\[\[?[^\]]+\]\]?)\s*(#.*)?$} $line -> table]} {
    if {$table eq {[[mode]]}} {
      incr tables
    }
  } elseif {$table eq {[[mode]]} && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
    lappend modes $name
  }
}
close $stream
if {[llength $modes] == 0 || [llength $modes] != $tables} {
  error "$tables modes in $config, [llength $modes] of them named"
}

# one result for each mode and corner
set keys {mode corner top_netlist top_parasitics bank_netlist bank_parasitics setup_wns setup_tns setup_path
  hold_wns hold_tns hold_path unannotated partial unloaded constant empty_boxes}
foreach path $results {
  need_file $path
  set stream [open $path]
  set values [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    if {![regexp {^(\w+) (.*)$} $line -> key value] || $key ni $keys} {
      error "unparsed line in $path: $line"
    }
    dict set values $key $value
  }
  close $stream
  foreach key $keys {
    if {![dict exists $values $key]} {
      error "$path has no $key"
    }
  }
  set result([dict get $values mode],[dict get $values corner]) $values
}

set rows {}
set paths {}
set failed 0
foreach mode $modes {
  foreach corner $corners {
    if {![info exists result($mode,$corner)]} {
      lappend rows [list $mode $corner - - - - - missing]
      set failed 1
      continue
    }
    set values $result($mode,$corner)
    set unannotated [expr {[lindex [dict get $values unannotated] 0] + [lindex [dict get $values partial] 0]}]
    set verdict pass
    if {[dict get $values setup_wns] < 0 || [dict get $values hold_wns] < 0 || $unannotated > $limit} {
      set verdict FAIL
      set failed 1
    }
    lappend rows [list $mode $corner [dict get $values setup_wns] [dict get $values setup_tns] \
      [dict get $values hold_wns] [dict get $values hold_tns] $unannotated $verdict]
    foreach check {setup hold} {
      lassign [dict get $values ${check}_path] start end
      lappend paths [list $mode $corner $check $start $end]
    }
    set inputs $values
  }
}

set stream [open $summary w]
if {[info exists inputs]} {
  foreach key {top_netlist top_parasitics bank_netlist bank_parasitics} {
    puts $stream "[string map {_ " "} $key]: [dict get $inputs $key]"
  }
  puts $stream ""
}
puts $stream [format_table {mode corner "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps" unannotated verdict} $rows]
puts $stream ""
puts $stream [format_table {mode corner check "worst path from" to} $paths]
puts $stream ""
puts $stream "Unannotated counts the drivers with loads that lack parasitics, in full or in part, against at most $limit."
puts $stream [expr {$failed ? "FAIL" : "PASS"}]
close $stream

set stream [open $summary]
puts [read $stream]
close $stream
exit $failed
