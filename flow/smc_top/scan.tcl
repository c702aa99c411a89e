read_db $::env(TOP_IN)
set block [ord::get_db_block]

# TOP CHAINS
# Stitched by location after global placement, and again by clock leaf once the tree is built
source flow/smc_top/scan_chains.tcl
set scan_report $::env(TOP_REPORTS)/scan_chains.txt
source flow/common/scan_stitch.tcl

# LANE CHAINS
# Lane N stitches its three chains (core, RX and TX clock domains) itself. Its scan_in[k] and scan_out[k]
# belong on the top's scan_in[3N+k] and scan_out[3N+k], as the netlist connects them, possibly through
# buffers that placement added. A pin found elsewhere, or a port held by a tie cell, is moved to its
# port's own net.
proc reaches_port {net port_name upstream} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set next "NULL"
    if {$upstream} {
      set driver [net_driver $net]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    } elseif {[$net getITermCount] == 2} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
          set next [[$load findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  return 0
}

proc join_port {iterm port_name} {
  set block [ord::get_db_block]
  if {[reaches_port [$iterm getNet] $port_name [$iterm isInputSignal]]} {
    return 0
  }
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net ne "NULL" && [$net getITermCount] > 0} {
    $port disconnect
    set net "NULL"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_lane"]
    $port connect $net
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  return 1
}

set moved 0
foreach lane [get_cells -filter "ref_name == smc_lane" u_lane*] {
  set inst [sta::sta_to_db_inst $lane]
  set index [string range [$inst getName] 6 end]
  for {set k 0} {$k < 3} {incr k} {
    set bit [expr {3 * $index + $k}]
    incr moved [join_port [$inst findITerm "scan_in\[$k\]"] "scan_in\[$bit\]"]
    incr moved [join_port [$inst findITerm "scan_out\[$k\]"] "scan_out\[$bit\]"]
  }
}
puts "Lane scan ports: 48 joined to scan bits 0 to 23, $moved of them moved here"

# Tie cells whose outputs reach nothing any more are removed with their nets.
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

write_db $::env(TOP_OUT)
