# RESULTS
set failures 0
set table {}

proc record {item figure target passed} {
  global failures table
  lappend table [list $item $figure $target [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    incr failures
  }
}

proc print_table {} {
  global table
  puts [format "%-52s %-26s %-30s %s" item figure target result]
  foreach row $table {
    puts [format "%-52s %-26s %-30s %s" {*}$row]
  }
}

proc finish {} {
  global failures
  print_table
  if {$failures > 0} {
    puts "check_floorplan: $failures FAILED"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# Each group of checks runs on its own, so that an error in one is a failure and the others still run
proc run_group {name body} {
  if {[catch {uplevel #0 $body} message]} {
    record "$name (error)" [lindex [split $message "\n"] 0] "runs" 0
  }
}

# DATABASE
# CHECK_DB names a database of smc_lane or smc_top, CHECK_STAGE is floorplan or place (the default). The
# level is the database's top block.
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  record "database" [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "CHECK_DB unset"}] "readable" 0
  finish
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {floorplan place}} {
  record "stage" $stage "floorplan or place" 0
  finish
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  record "database" [lindex [split $message "\n"] 0] "readable" 0
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
if {$level ni {smc_lane smc_top}} {
  record "top block" $level "smc_lane or smc_top" 0
  finish
}
puts "check_floorplan: $level at $stage from $::env(CHECK_DB)"

set die [$block getDieArea]
set core [$block getCoreArea]

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Physical-only cells: taps, fill and decap carry no logic
proc is_logic_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^CORE_(WELLTAP|SPACER|ANTENNACELL)$|^ENDCAP} [$master getType]] && \
                ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# The routing layer of a shape, or 0 for a cut or masterslice layer
proc routing_level {layer} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

# TARGETS
# The specification's floorplan targets, and the flow's keep-outs that serve them. Partition utilization
# is 58%. The floorplan sizes the rows for exactly that, so it is held to 1 point there. Placement then adds
# port and repair buffers, so the placed partition may rise by 3 points (57% to 61%); more means that the
# floorplan no longer fits the netlist.
set utilization_target 58.0
set utilization_range [dict create floorplan {57.0 59.0} place {57.0 61.0}]
set channel_limit_um 10.0
set sram_keepout_um 2.16
set partition_keepout_um 0.54
if {$level eq "smc_lane"} {
  set routing_limit M6
  set supply_limit M6
  set expected_macros {}
} else {
  set routing_limit M7
  set supply_limit M9
  set expected_macros {smc_lane 8 fakeram7_64x256 2 fakeregfile_128x64 6}
}

# UTILIZATION
# Logic cells (no taps, fill or decap) over the core, as the lane floorplan sizes its rows
run_group utilization {
  if {$level eq "smc_lane"} {
    set cell_area 0.0
    set tap_area 0.0
    set placed 0
    set unplaced 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[is_logic_cell $master]} {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} {
          incr placed
        } else {
          incr unplaced
        }
      } else {
        set tap_area [expr {$tap_area + $area}]
      }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    lassign [dict get $utilization_range $stage] low high
    record "partition utilization" [format "%.2f %%" $utilization] \
      [format "%.0f %% (%.0f to %.0f at %s)" $utilization_target $low $high $stage] \
      [expr {$utilization >= $low && $utilization <= $high}]
    record "  cell area / core area" [format "%.1f / %.1f um2" $cell_area $core_area] "" 1
    record "  with taps" [format "%.2f %%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]] "" 1
    if {$stage eq "place"} {
      record "logic cells placed" "$placed of [expr {$placed + $unplaced}]" "all" [expr {$unplaced == 0 && $placed > 0}]
    }
  } else {
    record "partition utilization" "judged on smc_lane" "58 %" 1
  }
}

# MACROS AND PARTITIONS
# The expected count of each block master; no others
run_group macros {
  set found {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict incr found [[$inst getMaster] getName]
      lappend blocks $inst
    }
  }
  set masters [lsort -unique [concat [dict keys $found] [dict keys $expected_macros]]]
  if {![llength $masters]} {
    record "macros" 0 0 1
  }
  foreach master $masters {
    set count [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    set want [expr {[dict exists $expected_macros $master] ? [dict get $expected_macros $master] : 0}]
    record "macros $master" $count $want [expr {$count == $want}]
  }
}

# KEEP-OUTS
# No logic cell within an SRAM's keep-out (the rows are cut there, so that the M4 pins along its edge are
# free for the router) or a partition's halo. The figure is the smallest clearance of any cell, taken as the
# larger of its horizontal and vertical distance, which is what a rectangular keep-out limits.
run_group keepouts {
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_logic_cell [$inst getMaster]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst $blocks {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "smc_lane"} {
      set keepout [ord::microns_to_dbu $partition_keepout_um]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        record "halo [$inst getName]" none [format ">= %.2f um" $partition_keepout_um] 0
      } else {
        set smallest [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        if {$smallest < $keepout} {
          record "halo [$inst getName]" [format "%.2f um" [um $smallest]] [format ">= %.2f um" $partition_keepout_um] 0
        }
      }
    } else {
      set keepout [ord::microns_to_dbu $sram_keepout_um]
    }
    set box [$inst getBBox]
    set clearance 1000000000
    foreach cell $cells {
      lassign $cell x0 y0 x1 y1
      set dx [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
      set gap [expr {max($dx, $dy)}]
      if {$gap < $clearance} {
        set clearance $gap
      }
    }
    dict lappend clearances $master_name [list $clearance $keepout [$inst getName]]
  }
  if {[info exists clearances]} {
    dict for {master_name entries} $clearances {
      set worst [lindex [lsort -integer -index 0 $entries] 0]
      lassign $worst clearance keepout name
      if {![llength $cells]} {
        record "keep-out $master_name" "no placed cells" [format ">= %.2f um" [um $keepout]] 0
        continue
      }
      set short [expr {[string first . $name] < 0 ? $name : [lindex [split $name .] end-1]}]
      record "keep-out $master_name ([llength $entries])" [format "%.3f um at %s" [um $clearance] $short] \
        [format ">= %.2f um" [um $keepout]] [expr {$clearance >= $keepout}]
    }
  } else {
    record "keep-outs" "no macros" "none at this level" [expr {$level eq "smc_lane"}]
  }
}

# A net that clocks a register, so that its loads are spread over the whole level
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# MACRO ORIENTATION
# Each SRAM's pins (all on one edge) face the logic that they serve: for most of its signal pins (clocks
# aside), the pin's driver or the mean of its loads lies beyond the macro's centre on the pin edge's side.
# The top floorplan sets the orientations to do so: the two replay halves face each other across the gap
# with the frame builder (low MY, high R0), the halves of a tag-store bank stand back to back (low R0,
# high MY), and the reorder-buffer pair likewise (even R0, odd MY). Partitions stand in R0.
run_group orientation {
  set documented {
    *replay*low* MY
    *replay*high* R0
    *tag_store*low* R0
    *tag_store*high* MY
    *reorder*even* R0
    *reorder*odd* MY
  }
  foreach inst $blocks {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master_name eq "smc_lane"} {
      record "orientation $name" [$inst getOrient] R0 [expr {[$inst getOrient] eq "R0"}]
      continue
    }

    # Pin edge of the placed macro, and the side of each pin's logic: the driver of an input, the mean
    # position of an output's loads
    set edges {}
    set facing_count 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [is_clock_net $net]} {
        continue
      }
      set pin_x [centre_x [$iterm getBBox]]
      set pin_edge [expr {$pin_x < [centre_x $box] ? "west" : "east"}]
      dict incr edges $pin_edge
      set positions {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend positions [centre_x [$other_inst getBBox]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[llength [$bterm getBPins]]} {
          lappend positions [centre_x [[lindex [$bterm getBPins] 0] getBBox]]
        }
      }
      if {![llength $positions]} {
        continue
      }
      set logic_x [expr {[tcl::mathop::+ {*}$positions] / [llength $positions]}]
      if {$pin_edge eq "west" ? $logic_x < [centre_x $box] : $logic_x > [centre_x $box]} {
        incr facing_count
      }
      incr pin_count
    }
    if {[dict size $edges] != 1 || $pin_count == 0} {
      record "pin edge $name" $edges "one edge, connected" 0
      continue
    }
    set edge [lindex [dict keys $edges] 0]
    set facing_share [expr {100.0 * $facing_count / $pin_count}]
    set want ""
    foreach {pattern orient} $documented {
      if {$want eq "" && [string match $pattern $name]} {
        set want $orient
      }
    }
    set short [join [lrange [split $name .] end-2 end-1] .]
    record "orientation $short" "[$inst getOrient], pins $edge" [expr {$want eq "" ? "documented" : $want}] \
      [expr {$want ne "" && [$inst getOrient] eq $want}]
    record "  pins facing their logic, $short" [format "%.0f %% of %d" $facing_share $pin_count] "> 50 %" \
      [expr {$facing_share > 50.0}]
  }
}

# CHANNELS
# Eight partitions in one row along the south edge, west to east in index order, with channels of at most
# 10 um between neighbours
run_group channels {
  if {$level eq "smc_top"} {
    set lanes {}
    foreach inst $blocks {
      if {[[$inst getMaster] getName] eq "smc_lane"} {
        lappend lanes [list [[$inst getBBox] xMin] $inst]
      }
    }
    set lanes [lsort -integer -index 0 $lanes]
    set order [lmap pair $lanes { [lindex $pair 1] getName }]
    set want_order [lmap index {0 1 2 3 4 5 6 7} { string cat u_lane $index }]
    record "partition row order" [llength $order] "u_lane0..7 west to east" [expr {$order eq $want_order}]
    set row_y [lsort -unique [lmap pair $lanes { [[lindex $pair 1] getBBox] yMin }]]
    record "partition row" [format "%d rows, y %s um" [llength $row_y] [join [lmap y $row_y { um $y }] ,]] \
      "one row on the south core edge" [expr {[llength $row_y] == 1 && [lindex $row_y 0] == [$core yMin]}]
    set widths {}
    for {set index 1} {$index < [llength $lanes]} {incr index} {
      set west [[lindex $lanes [expr {$index - 1}] 1] getBBox]
      set east [[lindex $lanes $index 1] getBBox]
      lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
    }
    if {[llength $widths] != 7} {
      record "channels between partitions" [llength $widths] 7 0
    } else {
      set widest [tcl::mathfunc::max {*}$widths]
      set narrowest [tcl::mathfunc::min {*}$widths]
      record "channels between partitions (7)" [format "%.3f to %.3f um" $narrowest $widest] \
        [format "<= %.1f um" $channel_limit_um] [expr {$widest <= $channel_limit_um && $narrowest >= 0}]
    }
  } else {
    record "channels" "judged on smc_top" "<= 10 um" 1
  }
}

# PIN SIDES
# Lane: SerDes RX on the south edge's west half, TX on its east half, all other ports on the north edge.
# Top: SerDes ports on the south edge under their own partition, packet engines north, AHB and its clock
# west, the core clock at the north edge's middle third. Other top ports may stand on any edge.
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return [list south $box]
  }
  if {[$box yMax] >= [$die yMax]} {
    return [list north $box]
  }
  if {[$box xMin] <= [$die xMin]} {
    return [list west $box]
  }
  if {[$box xMax] >= [$die xMax]} {
    return [list east $box]
  }
  return [list inside $box]
}

proc pin_rule {level name} {
  if {$level eq "smc_lane"} {
    switch -regexp -- $name {
      {^rx_(data|clk|rst_n)} { return "south west-half" }
      {^tx_(data|clk|rst_n)} { return "south east-half" }
      default { return "north any" }
    }
  }
  switch -regexp -- $name {
    {^sd[0-7]_} { return "south own-lane" }
    {^pe_} { return "north any" }
    {^(ahb_|clk_fab$)} { return "west any" }
    {^clk_core$} { return "north middle-third" }
    default { return "edge any" }
  }
}

run_group pins {
  set lane_span {}
  foreach inst $blocks {
    if {[regexp {^u_lane([0-7])$} [$inst getName] -> index]} {
      dict set lane_span $index [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set die_centre [centre_x $die]
  set total {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [pin_rule $level $name] want_edge position
    set group "$want_edge $position"
    dict incr total $group
    if {![llength [$bterm getBPins]]} {
      dict lappend misplaced $group "$name (unplaced)"
      continue
    }
    lassign [pin_edge $bterm] edge box
    set x [centre_x $box]
    set good [expr {$want_edge eq "edge" ? $edge ne "inside" : $edge eq $want_edge}]
    switch $position {
      west-half { set good [expr {$good && $x < $die_centre}] }
      east-half { set good [expr {$good && $x > $die_centre}] }
      middle-third { set good [expr {$good && abs($x - $die_centre) <= [$die dx] / 6.0}] }
      own-lane {
        regexp {^sd([0-7])_} $name -> index
        if {![dict exists $lane_span $index]} {
          set good 0
        } else {
          lassign [dict get $lane_span $index] x0 x1
          set good [expr {$good && $x >= $x0 && $x <= $x1}]
        }
      }
    }
    if {!$good} {
      dict lappend misplaced $group "$name ($edge)"
    }
  }
  dict for {group count} $total {
    set wrong [expr {[dict exists $misplaced $group] ? [dict get $misplaced $group] : {}}]
    set figure "[expr {$count - [llength $wrong]}] of $count"
    if {[llength $wrong]} {
      append figure ", e.g. [lindex $wrong 0]"
    }
    record "pins $group" $figure "all" [expr {[llength $wrong] == 0}]
  }
}

# SCAN CHAINS
# Chains are read from the stitched nets: from each scan_in port through buffers, SI pins and flop outputs
# to a scan_out port. Lane: three chains, bit 0 core, 1 RX, 2 TX. Top: bits 3N to 3N+2 go through lane N's
# chain of the same index, bits 24 to 30 are top core chains and bit 31 the fabric chain. A chain holds one
# clock domain, every scan flop of the level is on a chain, and no chain ends on a synchronizer's first stage.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

# The port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || ![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop that drives a net through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[is_flop $cell]} {
      return $cell
    }
    if {![is_repeater $cell]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Loads of a net through buffers and inverters: {kind object}, kind is pin, port or lane
proc loads_of {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock]} {
      lappend found [list lane $iterm]
    } elseif {[is_repeater $cell]} {
      set output [$cell findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_of [$output getNet]]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# The next element of a chain after a net: a flop's SI, a lane's scan input or a scan_out port
proc chain_step {net} {
  set steps {}
  foreach load [loads_of $net] {
    lassign $load kind object
    switch $kind {
      pin {
        if {[[$object getMTerm] getName] eq "SI"} {
          lappend steps $load
        }
      }
      lane {
        if {[string match scan_in* [[$object getMTerm] getName]]} {
          lappend steps $load
        }
      }
      port {
        if {[string match scan_out* [$object getName]]} {
          lappend steps $load
        }
      }
    }
  }
  return $steps
}

run_group scan {
  # Clock domain of every flop
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      lappend flops $inst
      set domain([$inst getName]) [clock_root $inst]
    }
  }

  # Synchronizer first stages: a flop inside a two-flop synchronizer's first stage, or a flop whose D comes
  # straight from a flop of another clock and whose output reaches exactly one flop of its own clock
  set first_stages {}
  foreach inst $flops {
    set name [$inst getName]
    set source [source_flop [[$inst findITerm D] getNet]]
    set crossing [expr {$source ne "" && $domain([$source getName]) ne $domain($name)}]
    if {$crossing} {
      set next {}
      foreach load [loads_of [flop_output $inst]] {
        lassign $load kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "D"} {
          lappend next [$object getInst]
        }
      }
      set crossing [expr {[llength $next] == 1 && $domain([[lindex $next 0] getName]) eq $domain($name)}]
    }
    if {$crossing || [regexp {\.stage1($|\$)} $name]} {
      dict set first_stages $name 1
    }
  }

  # Expected chains of the level: scan_in bit, clock port, or the lane and its chain index
  set expected {}
  if {$level eq "smc_lane"} {
    foreach bit {0 1 2} clock {clk_core rx_clk tx_clk} {
      lappend expected $bit [list own $clock]
    }
  } else {
    for {set bit 0} {$bit < 24} {incr bit} {
      lappend expected $bit [list lane [list u_lane[expr {$bit / 3}] [expr {$bit % 3}]]]
    }
    for {set bit 24} {$bit < 31} {incr bit} {
      lappend expected $bit [list own clk_core]
    }
    lappend expected 31 [list own clk_fab]
  }

  set on_chain {}
  set good_chains 0
  set mixed 0
  set first_stage_ends 0
  set broken {}
  set lengths {}
  foreach {bit want} $expected {
    lassign $want kind target
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "scan_in\[$bit\]: no port or net"
      continue
    }
    set net [$port getNet]
    set chain {}
    set end ""
    set error ""
    while {$error eq "" && $end eq ""} {
      set steps [chain_step $net]
      if {[llength $steps] != 1} {
        set error "[llength $steps] successors after [expr {[llength $chain] ? [lindex $chain end] : "scan_in\[$bit\]"}]"
        break
      }
      lassign [lindex $steps 0] step_kind object
      switch $step_kind {
        pin {
          set inst [$object getInst]
          if {[dict exists $on_chain [$inst getName]]} {
            set error "[$inst getName] is on two chains or a loop"
            break
          }
          dict set on_chain [$inst getName] $bit
          lappend chain [$inst getName]
          set net [flop_output $inst]
          if {$net eq "NULL"} {
            set error "[$inst getName] output open"
          }
        }
        lane {
          set lane_name [[$object getInst] getName]
          regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
          if {$kind ne "lane" || [list $lane_name $index] ne $target} {
            set error "enters $lane_name scan_in\[$index\], expected $target"
            break
          }
          set output [[$object getInst] findITerm "scan_out\[$index\]"]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set error "$lane_name scan_out\[$index\] open"
            break
          }
          lappend chain "$lane_name/chain$index"
          set net [$output getNet]
        }
        port {
          set end [$object getName]
        }
      }
    }
    if {$error eq "" && $end ne "scan_out\[$bit\]"} {
      set error "ends at $end"
    }
    if {$error eq "" && ![llength $chain]} {
      set error "scan_in\[$bit\] runs straight to $end"
    }
    if {$error eq "" && $kind eq "lane" && [llength $chain] != 1} {
      set error "lane bit holds [llength $chain] elements"
    }
    if {$error ne ""} {
      lappend broken "scan_in\[$bit\]: $error"
      continue
    }
    incr good_chains
    if {$kind eq "own"} {
      lappend lengths [llength $chain]
      set clocks [lsort -unique [lmap name $chain { set domain($name) }]]
      if {$clocks ne [list $target]} {
        incr mixed
        lappend broken "scan_in\[$bit\]: clocks $clocks, expected $target"
      }
      if {[dict exists $first_stages [lindex $chain end]]} {
        incr first_stage_ends
        lappend broken "scan_in\[$bit\]: ends on first stage [lindex $chain end]"
      }
    }
  }

  set chain_count [expr {[llength $expected] / 2}]
  set own_count [llength [lsearch -all -index 0 [dict values $expected] own]]
  record "scan chains complete" "$good_chains of $chain_count" \
    [expr {$level eq "smc_lane" ? "3" : "8 own + 24 lane bits"}] [expr {$good_chains == $chain_count}]
  if {[llength $lengths]} {
    record "  flops per own chain" "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" "" 1
  }
  record "chains with mixed or wrong clock" $mixed 0 [expr {$mixed == 0}]
  set scan_first_stages 0
  foreach name [dict keys $first_stages] {
    if {[[$block findInst $name] findITerm SI] ne "NULL"} {
      incr scan_first_stages
    }
  }
  record "chains ending on a first stage" $first_stage_ends "0 (of $scan_first_stages scan first stages)" \
    [expr {$first_stage_ends == 0}]
  set scan_flops 0
  set unchained 0
  foreach inst $flops {
    if {[$inst findITerm SI] ne "NULL"} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]]} {
        incr unchained
      }
    }
  }
  record "scan flops on no chain" "$unchained of $scan_flops" 0 [expr {$unchained == 0 && $scan_flops > 0}]
  foreach line [lrange $broken 0 9] {
    puts "scan: $line"
  }
}

# ROUTING LAYERS
# The flow's routing range, the ports and the supply grid stay within the level's layers: the lane on M1
# to M6 with its supply pins on M6, the top's signals on M1 to M7 with M8 and M9 for supply. At the top the
# lane abstract's pins and obstructions stay on M6 and below.
run_group layers {
  set limit [routing_level [$tech findLayer $routing_limit]]
  set supply [routing_level [$tech findLayer $supply_limit]]
  set signal_top [$block getMaxRoutingLayer]
  set clock_top [$block getMaxLayerForClock]
  set names [lmap level_number [list $signal_top $clock_top] {
    expr {$level_number > 0 ? [[$tech findRoutingLayer $level_number] getName] : "unset"}
  }]
  record "flow routing layers (signal, clock)" [join $names ", "] "<= $routing_limit" \
    [expr {$signal_top > 0 && $clock_top > 0 && $signal_top <= $limit && $clock_top <= $limit}]

  set highest 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set number [routing_level [$box getTechLayer]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set highest_supply_pin [expr {max([info exists highest_supply_pin] ? $highest_supply_pin : 0, $number)}]
        } else {
          set highest [expr {max($highest, $number)}]
        }
      }
    }
  }
  record "signal port layers" [expr {$highest > 0 ? "up to M$highest" : "no placed pins"}] "<= $routing_limit" \
    [expr {$highest > 0 && $highest <= $limit}]

  set highest_strap 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set number [routing_level [$via getTopLayer]]
        } else {
          set number [routing_level [$box getTechLayer]]
        }
        set highest_strap [expr {max($highest_strap, $number)}]
      }
    }
  }
  record "supply grid layers" "up to M$highest_strap" "<= $supply_limit" \
    [expr {$highest_strap > 0 && $highest_strap <= $supply}]
  if {$level eq "smc_lane"} {
    set figure [expr {[info exists highest_supply_pin] ? "M$highest_supply_pin" : "none"}]
    record "supply pin layer" $figure "M6" [expr {$figure eq "M6"}]
  }

  if {$level eq "smc_top"} {
    set lane_master [[ord::get_db] findMaster smc_lane]
    set highest_lane 0
    if {$lane_master ne "NULL"} {
      foreach mterm [$lane_master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set highest_lane [expr {max($highest_lane, [routing_level [$box getTechLayer]])}]
          }
        }
      }
      foreach box [$lane_master getObstructions] {
        set highest_lane [expr {max($highest_lane, [routing_level [$box getTechLayer]])}]
      }
    }
    record "lane abstract layers" "up to M$highest_lane" "<= M6" [expr {$highest_lane > 0 && $highest_lane <= 6}]
  }
}

finish
