source flow/lib/libraries.tcl
source checks/timing/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set top_spef $::env(TOP_SPEF)

# netlists, linked from Liberty alone
foreach path [list $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(BANK_SPEF)] {
  need_file $path
}
read_timing_libraries $corner
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
if {![link_design lsu_top]} {
  error "lsu_top did not link"
}

# partitions
set banks [get_cells -quiet -filter "ref_name == lsu_bank" *]
if {[llength $banks] != 8} {
  error "[llength $banks] lsu_bank instances in the top, expected 8"
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    error "[get_full_name $bank] is not linked to the bank netlist"
  }
}

# A cell with no timing model but with connections would cut paths unseen. Fill, decap and tap
# cells have no model and no connections, so they are counted and passed over.
set empty_boxes 0
foreach cell [get_cells -hierarchical -quiet *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
  }
  incr empty_boxes
}

# constraints of the mode, with the clock trees built
set sdc constraints/lsu_top/$mode.sdc
need_file $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The constraints end the scan paths at the partitions' chain inputs, which are leaf pins in the
# partitions' views. Read flat, those pins are hierarchical and end no path, so each exception that
# names them with -to is given again through them.
proc sdc_lines {file} {
  set lines {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^source\s+(constraints/\S+)} $line -> nested]} {
      lappend lines {*}[sdc_lines $nested]
    } else {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}
set chain_exceptions 0
foreach line [sdc_lines $sdc] {
  if {[regsub -- {-to (\[get_pins u_bank\*/scan_in\*\])} $line {-through \1} through]} {
    eval $through
    incr chain_exceptions
  }
}
puts "chain exceptions given through the partitions' pins: $chain_exceptions"

# parasitics, the bank's once for each instance
if {$top_spef ne ""} {
  need_file $top_spef
  read_spef $top_spef
}
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}
