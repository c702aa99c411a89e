source flow/common/netlist_query.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY CLOCK DOMAIN
# A chain never mixes clocks, so it needs no lockup latch
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
  set domain_of([$inst getName]) $root
}

# Every scan flop is on a chain
dict for {root flops} $domains {
  if {[lsearch -index 0 $scan_chains $root] < 0} {
    error "[llength $flops] scan flops on $root belong to no chain"
  }
}

# SYNCHRONIZER PAIRS
# A first stage is the stage1 flop of a two-flop synchronizer (smc_sync2); its second stage is the flop that
# its QN reaches. The pair stays together in the chain, so that the first stage feeds only the second and no
# chain ends on it. A flop that only captures data from another clock under a handshake, such as a held copy
# register, is an ordinary flop. Reset synchronizer flops have an asynchronous reset and are not scan flops.
set second_stage {}
set is_second {}
dict for {root flops} $domains {
  foreach inst $flops {
    if {![regexp {(^|\.)stage1(\$_[A-Z0-9_]+)?$} [$inst getName]]} {
      continue
    }
    set next [load_flops [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
      error "synchronizer first stage [$inst getName] reaches [llength $next] flops"
    }
    dict set second_stage [$inst getName] [lindex $next 0]
    dict set is_second [[lindex $next 0] getName] 1
  }
}

# The centre of an instance in microns
proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CHAINS
# The level sets scan_chains, a list of {clock_port scan_in_ports scan_out_ports}, and scan_report, which
# receives each chain's flops from scan_in to scan_out. SDFH has only QN, so every flop inverts what it shifts.
if {![info exists scan_by_leaf]} {
  set scan_by_leaf 0
}
set report [open $scan_report w]
set chain_index 0
foreach chain_spec $scan_chains {
  lassign $chain_spec clock_port scan_ins scan_outs
  if {![dict exists $domains $clock_port]} {
    error "no scan flops on clock $clock_port"
  }

  # Units of shift order: a single flop, or a synchronizer's two stages
  set units {}
  foreach inst [dict get $domains $clock_port] {
    set name [$inst getName]
    if {[dict exists $is_second $name]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $name]} {
      lappend members [dict get $second_stage $name]
    }
    lappend units [list {*}[centre $inst $dbu] $members]
  }

  # A domain with several scan ports is cut into columns of equal count, one for each chain
  set units [lsort -real -index 0 $units]
  set chain_count [llength $scan_ins]
  set per_chain [expr {int(ceil(double([llength $units]) / $chain_count))}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set column [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Serpentine over bands of the height that balances the runs across the column against the steps within
    # a band, towards the scan output. The wire from the last flop's output to the pin is then as short as
    # the domain allows, and the scan input's own net crosses the column instead.
    set xs [lmap unit $column { lindex $unit 0 }]
    set ys [lmap unit $column { lindex $unit 1 }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set column_area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ($high - $low))}]
    set band_height [expr {sqrt(2.0 * $column_area / [llength $column])}]
    set out_box [[lindex [[$block findBTerm [lindex $scan_outs $chain]] getBPins] 0] getBBox]
    set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2.0 / $dbu}]
    set northward [expr {$out_y > ($low + $high) / 2}]
    # Once the clock tree is built, the flops of one leaf net follow each other, ordered by x, and the leaves
    # take the serpentine by their centres. A scan connection between two leaves then carries only the small
    # skew between neighbouring leaves, and few need hold buffers.
    set leaf_centre {}
    if {$scan_by_leaf} {
      set leaf_units {}
      foreach unit $column {
        dict lappend leaf_units [[[lindex $unit 2 0] findITerm CLK] getNet] $unit
      }
      dict for {leaf members} $leaf_units {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 0 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 1 }]] / [llength $members]}]
        dict set leaf_centre $leaf [list $x $y]
      }
      set band_height [expr {sqrt(2.0 * $column_area / [dict size $leaf_centre])}]
    }
    set ordered {}
    foreach unit $column {
      lassign $unit x y
      if {$scan_by_leaf} {
        lassign [dict get $leaf_centre [[[lindex $unit 2 0] findITerm CLK] getNet]] x y
      }
      set band [expr {int(($northward ? $y - $low : $high - $y) / $band_height)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $band $along [lindex $unit 2] [lindex $unit 0]]
    }
    # lsort is a merge sort, so each later sort keeps the order of the one before among equal keys
    set ordered [lsort -real -index 3 $ordered]
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    # Stitch: scan_in, each flop's QN to the next SI, the last QN to scan_out
    set scan_in [$block findBTerm [lindex $scan_ins $chain]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    # Once the ports have their buffers, the chain starts at the input buffer's output
    set port_loads [$net getITerms]
    if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }
    set order {}
    foreach unit $ordered {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend order [$inst getName]
      }
    }

    # The scan output was tied low in the RTL, or is driven through the buffers of an earlier stitch and of
    # the ports: drop the tie cell or those buffers, and take the last flop's output
    set scan_out [$block findBTerm [lindex $scan_outs $chain]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
      set driver [net_driver $tied]
      if {$driver ne "" && ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        break
      }
      odb::dbNet_destroy $tied
      set tied NULL
      if {$driver ne ""} {
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set tied [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
      }
    }
    # A buffer at the port, like every other output, drives the scan output from the chain's last flop.
    # It is made in the database, since insert_buffer stops on this build with a crash in naming the
    # instance; the next legalization moves it to a row.
    set port_box [[lindex [$scan_out getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      scan_out_buffer_$chain_index]
    set port_net [odb::dbNet_create $block scan_out_port_$chain_index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set core [$block getCoreArea]
    set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr chain_index

    puts "Scan chain [lindex $scan_ins $chain] to [lindex $scan_outs $chain]: [llength $order] flops on $clock_port"
    puts $report "chain [lindex $scan_ins $chain] [lindex $scan_outs $chain] $clock_port [llength $order]"
    foreach name $order {
      puts $report "  $name"
    }
  }
}
close $report
