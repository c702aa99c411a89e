read_db $::env(TOP_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# LANES
# Eight partitions in a row, R0, flush with the south core edge, with channels of at most 10 um between
# neighbours and between the outer lanes and the core edges.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smc_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} {
  fail "[llength $lanes] lane partitions instead of 8"
}
set previous_right [$core xMin]
set channels {}
set position 0
foreach pair $lanes {
  set inst [lindex $pair 1]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], not R0"
  }
  if {[$box yMin] != [$core yMin]} {
    fail "[$inst getName] is [um [expr {[$box yMin] - [$core yMin]}]] um above the south core edge"
  }
  if {[$inst getName] ne "u_lane$position"} {
    fail "[$inst getName] stands in position $position from the west"
  }
  incr position
  set gap [um [expr {[$box xMin] - $previous_right}]]
  if {$previous_right != [$core xMin]} {
    lappend channels $gap
  }
  if {$gap > 10.0} {
    fail "[$inst getName] leaves a $gap um channel on its west side"
  }
  set previous_right [$box xMax]
}
set gap [um [expr {[$core xMax] - $previous_right}]]
if {$gap > 10.0} {
  fail "the east lane leaves $gap um to the core edge"
}
puts "CHECK channels between lanes: $channels um"

# SRAMS
# Every SRAM is fixed inside the core, R0 or MY (pins on its west or east edge on M4), and the edge with
# its pins faces at least 4 um of free core before the next macro, lane or core edge.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set sram_count 0
foreach inst $blocks {
  set master [[$inst getMaster] getName]
  if {$master eq "smc_lane"} {
    continue
  }
  incr sram_count
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  switch [$inst getOrient] {
    R0 {
      set facing_left [expr {[$box xMin] - 4000}]
      set facing_right [$box xMin]
      set side west
    }
    MY {
      set facing_left [$box xMax]
      set facing_right [expr {[$box xMax] + 4000}]
      set side east
    }
    default {
      fail "$name is [$inst getOrient]: its pins would not lie on a west or east edge"
      continue
    }
  }
  if {$facing_left < [$core xMin] || $facing_right > [$core xMax]} {
    fail "$name faces the core edge on its $side side"
  }
  foreach other $blocks {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $facing_right && [$other_box xMax] > $facing_left && \
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name faces [$other getName] on its $side side"
    }
  }
  puts [format "CHECK %-55s %-20s %8.3f %8.3f %s pins %s" $name $master [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $side]
}
if {$sram_count != 8} {
  fail "$sram_count SRAMs instead of 8"
}

# PINS
# SerDes ports on the south edge straight below their lane pins, the packet-engine links, the core clock
# and the scan ports on the north edge (request west of the centre, response east of it), AHB and the
# fabric scan chain on the west edge.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name is not placed"
    continue
  }
  set box [pin_box $bterm]
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -glob $name {
    sd* {
      set want south
      set lane_pin ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "smc_lane"} {
          set lane_pin $iterm
        }
      }
      if {$lane_pin eq ""} {
        fail "port $name reaches no lane pin"
      } else {
        set lane_box [$lane_pin getBBox]
        set lane_x [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
        if {$lane_x != $x} {
          fail "port $name is [um [expr {$x - $lane_x}]] um off its lane pin"
        }
      }
    }
    pe_req* {
      set want north
      if {$x >= $centre_x} {
        fail "request port $name is east of the centre"
      }
    }
    pe_rsp* {
      set want north
      if {$x <= $centre_x} {
        fail "response port $name is west of the centre"
      }
    }
    clk_core -
    rst_core_n {
      set want north
    }
    ahb* -
    clk_fab {
      set want west
    }
    scan* -
    test_mode {
      set want [expr {$name in {scan_in[31] scan_out[31]} ? "west" : "north"}]
    }
    default {
      set want $edge
    }
  }
  if {$edge ne $want} {
    fail "port $name is on the $edge edge, not the $want edge"
  }
}

# KEEP-OUTS
# No cell stands within 2.16 um of an SRAM or within 0.54 um of a lane.
set keep_outs {}
foreach inst $blocks {
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] getName] eq "smc_lane" ? 540 : 2160}]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      if {$intruders < 10} {
        fail "[$inst getName] stands in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells stand in keep-outs"
}

# SCAN PORTS
# Every scan input reaches a lane's scan pin or a flop's scan input, and every scan output is driven
# by a lane or a flop, not by a tie cell.
proc scan_end {net input} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$input && [$iterm isInputSignal]} {
        if {[$master getName] eq "smc_lane" || $pin eq "SI"} {
          return 1
        }
        if {[string match BUF* [$master getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {!$input && [$iterm isOutputSignal]} {
        if {[$master getName] eq "smc_lane" || $pin eq "QN"} {
          return 1
        }
        if {[string match BUF* [$master getName]]} {
          set next [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return 0
}
for {set bit 0} {$bit < 32} {incr bit} {
  if {![scan_end [[$block findBTerm "scan_in\[$bit\]"] getNet] 1]} {
    fail "scan_in\[$bit\] reaches no chain"
  }
  if {![scan_end [[$block findBTerm "scan_out\[$bit\]"] getNet] 0]} {
    fail "scan_out\[$bit\] is driven by no chain"
  }
}

# UTILIZATION
# Cells of the top over the core rows that are left to them, and everything (cells, taps, SRAMs and lanes)
# over the whole core.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set all_area [expr {$all_area + $area}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "CHECK die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
puts [format "CHECK top cells %.0f um2 on %.0f um2 of rows: %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "CHECK all instances over the core: %.1f%%" [expr {100.0 * $all_area / $core_area}]]

if {$failures > 0} {
  error "$failures floorplan checks failed"
}
puts "CHECK floorplan passed"
