set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set column_pitch [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# The lockup latch is open while clk is high, so a bit that the level above launches ahead of the
# bank's own edge waits at the latch until the first flop has sampled. A latch open while clk is low
# would close on that same edge and leave hold to the wire.
set lockup_master [$db findMaster DHLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# no chain ends on a synchronizer's first stage, which must feed its second stage alone,
# nor on the reset's port register
set never_last {*stage1* rst_n_q*}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# columns alternate up and down, and run east or west
proc snake_order {cells pitch eastward} {
  set keyed {}
  foreach cell $cells {
    lassign $cell inst x y
    set column [expr {$x / $pitch}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  lmap item $keyed {lindex $item 2}
}

# scan flops by height
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[cell_center $inst]]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]

# chain k takes the stripe whose rank matches that of its input pin
set pins {}
for {set k 0} {$k < $chain_count} {incr k} {
  set box [[$block findBTerm "scan_in\[$k\]"] getBBox]
  lappend pins [list $k [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set stripe_of {}
set rank 0
foreach pin [lsort -integer -index 1 $pins] {
  dict set stripe_of [lindex $pin 0] $rank
  incr rank
}

set clock_net [[$block findBTerm clk] getNet]
set ties {}
for {set k 0} {$k < $chain_count} {incr k} {
  set stripe [dict get $stripe_of $k]
  set first [expr {$stripe * $flop_count / $chain_count}]
  set last [expr {($stripe + 1) * $flop_count / $chain_count - 1}]
  set cells [lrange $flops $first $last]

  # out along the upper half of the stripe, back along the lower half
  set middle [expr {[llength $cells] / 2}]
  set order [concat \
    [snake_order [lrange $cells $middle end] $column_pitch 1] \
    [snake_order [lrange $cells 0 [expr {$middle - 1}]] $column_pitch 0]]
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [matches_any [[lindex $order $index] getName] $never_last]} {
    incr index -1
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # port buffer and lockup latch at the chain input
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  set box [$in_port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$box xMax], [$core xMin])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$lockup_master getHeight])}]

  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$k"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net

  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect [output_net $buffer Y]
  set shift_net [output_net $latch Q]

  # The port buffer is kept out of later repairs, which take plain buffers out.
  set_dont_touch [get_cells "scan_in_buffer_$k"]

  foreach inst $order {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $shift_net
    set shift_net [output_net $inst QN]
  }

  # the port buffer that held scan_out low now takes the last flop
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set net [$out_port getNet]
  set load ""
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
      break
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  if {$load eq ""} {
    $out_port disconnect
    $out_port connect $shift_net
  } else {
    $load disconnect
    $load connect $shift_net
  }
  puts [format "scan: chain %d, %d flops, %s to %s" $k [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $flop_count flops stitched into $chain_count chains"
