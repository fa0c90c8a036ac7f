set block [ord::get_db_block]
set db [ord::get_db]

# every flop takes its scan twin, with scan_en on SE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    dict set nets [[$term getMTerm] getName] [$term getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN VDD VSS} {
    if {[dict exists $nets $pin] && [dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # until the chains are stitched each flop shifts its own output back in
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"
