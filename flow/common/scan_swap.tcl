# SCAN SWAP
# Each plain flop becomes the scan flop of the same drive and threshold voltage, with SE on scan_en, before
# placement so that the placer sees its real size. SI stays open until the chains are stitched. The reset
# synchronizers' flops (DFFASRHQN) have an asynchronous reset and no scan twin, and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive vt_suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${vt_suffix}]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH${drive}_${vt_suffix} for [$inst getName]"
  }

  # Keep the name and the nets, then rebuild the instance on the scan master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
