proc check_constraints {} {
  sta::with_output_to_variable text [list check_setup -unconstrained_endpoints -no_clock -verbose]
  if {[string trim $text] ne ""} {
    puts $text
    error "unconstrained endpoints or unclocked registers"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
}

# Cells short of legal places have no rail beneath them yet, so the grid itself is traced only where grid is 1.
proc check_supplies {grid} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not connected: [join [lrange $loose 0 9] {, }]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "utilization: core %.1f um2, cells %.1f um2, macros %.1f um2, %.1f%%" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
