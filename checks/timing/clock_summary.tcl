source checks/timing/common.tcl

lassign $argv summary
set results [lrange $argv 1 end]

set clock_rows {}
set partition_rows {}
foreach path $results {
  need_file $path
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[llength $lines] == 0} {
    error "$path is empty"
  }
  foreach line $lines {
    set fields [lassign $line kind]
    if {$kind eq "clock" && [llength $fields] == 10} {
      lappend clock_rows $fields
    } elseif {$kind eq "partition" && [llength $fields] == 9} {
      lappend partition_rows $fields
    } else {
      error "unparsed line in $path: $line"
    }
  }
}

set stream [open $summary w]
puts $stream [format_table {level corner clock registers "min ps" "max ps" "skew ps" SRAMs "SRAM min ps" "SRAM max ps"} $clock_rows]
puts $stream ""
puts $stream [format_table {corner clock "registers of" "clock pin ps" count "min ps" "max ps" "mean ps" "mean - top ps"} $partition_rows]
puts $stream ""
puts $stream "Arrivals are late arrivals of the rising clock edge at clock pins, from the clock port, with the corner's derates."
puts $stream "Skew is the greatest arrival less the least over all registers of the level."
close $stream

set stream [open $summary]
puts [read $stream]
close $stream
