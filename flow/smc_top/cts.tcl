source flow/smc_top/load_corners.tcl
read_sdc $::env(TOP_SDC)
source flow/smc_top/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm clk_core] getNet]

# The centre of a port's first pin, in microns
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the lanes, which clocks them well before
# their registers. Their clock pins leave clk_core here and join a leaf of the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_net} {
      $iterm disconnect
      lappend sram_pins $iterm
    }
  }
}
puts "SRAM clock pins taken off clk_core: [llength $sram_pins]"

# LANES AND SECTIONS
# The row is cut into one section for each lane. Every other sink of clk_core (registers and clock gates
# of the top) belongs to the section of the nearest lane clock pin.
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smc_lane" u_lane*] { get_full_name $cell }]]
set lane_x {}
set row_top 0.0
foreach name $lanes {
  set iterm [[$block findInst $name] findITerm clk_core]
  set box [$iterm getBBox]
  lappend lane_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set row_top [expr {max($row_top, [[[$block findInst $name] getBBox] yMax] / double($dbu))}]
}

set section_sinks [lrepeat [llength $lanes] {}]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set x [lindex [inst_centre $inst] 0]
  set nearest 0
  for {set lane 1} {$lane < [llength $lanes]} {incr lane} {
    if {abs($x - [lindex $lane_x $lane]) < abs($x - [lindex $lane_x $nearest])} {
      set nearest $lane
    }
  }
  lset section_sinks $nearest [concat [lindex $section_sinks $nearest] [list $iterm]]
}

# TRUNK AND SPINE
# clk_core enters at the north edge centre. A trunk buffer there drives the wire down to the middle of the
# row, and from there a spine just above the lanes' north edges splits in two, then in four, so that every
# lane's tap is the same number of buffers from the pin. Each lane has two taps on the spine: one drives the
# lane's clk_core pin, the other the top's registers of that section, for which the tree builder makes a
# tree of its own.
set spine_y [expr {$row_top + 1.5}]
lassign [pin_centre [$block findBTerm clk_core]] port_x port_y
set trunk_net [add_clock_buffer clk_core_trunk BUFx16f_ASAP7_75t_L $port_x [expr {$port_y - 4.0}] $core_net]
set middle_x [expr {([lindex $lane_x 3] + [lindex $lane_x 4]) / 2.0}]
set middle_net [add_clock_buffer clk_core_spine BUFx16f_ASAP7_75t_L $middle_x $spine_y $trunk_net]

set half_nets {}
foreach half {0 1} {
  set x [tcl::mathop::+ {*}[lrange $lane_x [expr {4 * $half}] [expr {4 * $half + 3}]]]
  lappend half_nets [add_clock_buffer clk_core_spine_half$half BUFx12f_ASAP7_75t_L [expr {$x / 4.0}] $spine_y $middle_net]
}

set tap_nets {}
set lane_taps {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {([lindex $lane_x [expr {2 * $pair}]] + [lindex $lane_x [expr {2 * $pair + 1}]]) / 2.0}]
  set pair_net [add_clock_buffer clk_core_spine_pair$pair BUFx12f_ASAP7_75t_L $x $spine_y [lindex $half_nets [expr {$pair / 2}]]]
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set lane_net [add_clock_buffer clk_core_lane_tap$lane BUFx12f_ASAP7_75t_L [lindex $lane_x $lane] $spine_y $pair_net]
    set pin [[$block findInst [lindex $lanes $lane]] findITerm clk_core]
    $pin disconnect
    $pin connect $lane_net
    lappend lane_taps [$block findInst clk_core_lane_tap$lane]

    set sinks [lindex $section_sinks $lane]
    if {![llength $sinks]} {
      continue
    }
    set x_sum 0.0
    foreach iterm $sinks {
      set x_sum [expr {$x_sum + [lindex [inst_centre [$iterm getInst]] 0]}]
    }
    set tap_net [add_clock_buffer clk_core_top_tap$lane BUFx12f_ASAP7_75t_L [expr {$x_sum / [llength $sinks]}] $spine_y $pair_net]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts "Section $lane: [llength $sinks] top sinks"
  }
}

# REGISTER TREES
# Built below each top tap, below every clock gate, and for clk_fab from its west-edge pin. The lane clocks
# sdN_rx_clk and sdN_tx_clk each run from a south pin straight to the lane above it and get no buffer.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set fabric_net [[[$block findBTerm clk_fab] getNet] getName]

# The tree builder takes the net names as one string, split at spaces. Leaf clusters are held to 16 sinks
# within 30 um, so that each leaf's wire stays short.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets $fabric_net] " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# CLOCK GATES OF LARGE BRANCHES
# The tree builder hangs each clock gate on a leaf like a register, and the gate's own tree below it adds
# three or four buffers, so the registers of the largest gated branches (the request path's stage, input
# and skid registers, the frame builder's buffers) came about 40 ps after the ungated ones. A gate with 120
# registers or more moves to the net that feeds its leaf buffer, one level up the tree; a leaf left with no
# load goes.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [llength [register_clock_pins [[$inst findITerm GCLK] getNet]]]
  set clock_pin [$inst findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  if {$gated < 120 || $leaf eq "" || ![string match clkbuf* [$leaf getName]]} {
    continue
  }
  set leaf_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm A] getNet]
  puts "Clock gate [$inst getName] ($gated registers) moved from [$leaf getName] to [[[$leaf findITerm A] getNet] getName]"
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbNet_destroy $leaf_net
    odb::dbInst_destroy $leaf
  }
}

# BALANCE
# A lane's registers see its clk_core pin plus the lane's own tree, which its Liberty view gives as the
# min_clock_tree_path and max_clock_tree_path arcs; the top aims at their middle. Each section's top tap is delayed by buffers until the mean arrival at its
# registers is within half a buffer of its lane's registers. A lane is never delayed: its own tree already
# spreads its registers over 60 ps, and a later lane widens the skew across the row.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_tree_range [lane_tree_slow]
set lane_tree [expr {([lindex $lane_tree_range 0] + [lindex $lane_tree_range 1]) / 2.0}]
puts [format "Lane clock tree: %.1f to %.1f ps (slow), balanced to %.1f ps" {*}$lane_tree_range $lane_tree]

set step_delay 25.0
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  set tap [$block findInst clk_core_top_tap$lane]
  if {$tap eq "NULL"} {
    continue
  }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set lane_arrival [expr {[pin_arrival [lindex $lanes $lane]/clk_core slow] + $lane_tree}]
    set top_arrival [net_register_mean [[$tap findITerm Y] getNet] slow]
    set early [expr {$lane_arrival - $top_arrival}]
    puts [format "Section %d round %d: lane registers %.1f ps, top registers %.1f ps" $lane $round $lane_arrival $top_arrival]
    if {$early < $step_delay / 2} {
      break
    }
    set delayed $tap
    lassign [inst_centre $delayed] x y
    set count [expr {max(1, int(round($early / $step_delay)))}]
    for {set k 0} {$k < $count} {incr k} {
      set name [$delayed getName]_delay$added
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$delayed getName]/A] \
        -location [list $x $y] -buffer_name $name -net_name $name
      incr added
    }
    estimate_parasitics -placement
  }
}

# LEAF TRIM
# Units of the top's tree whose registers arrive early of the lanes' registers get delay buffers
set target [expr {[tcl::mathop::+ {*}[lmap lane $lanes { pin_arrival $lane/clk_core slow }]] / [llength $lanes] + $lane_tree}]
trim_leaves clk_core $target slow $step_delay BUFx4_ASAP7_75t_L clk_core_trim [::clock_arrival::macros]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the macro, fed from the net above the nearest leaf
# buffer of clk_core's register tree that no clock gate drives, so that it arrives with the registers.
# Hung on the leaf itself, up to 24 um away, the SRAM's pin and wire made that leaf's registers the latest
# of the top by 100 ps.
set leaves {}
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if {[clock_root $input_net] eq "clk_core" && ![behind_clock_gate $input_net]} {
    lappend leaves $inst
  }
}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest ""
  set distance 1e9
  foreach leaf $leaves {
    lassign [inst_centre $leaf] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  set name clk_sram_[incr sram_buffers]
  set sram_net [add_clock_buffer $name BUFx8_ASAP7_75t_L [expr {$x - 3.0}] $y [[$nearest findITerm A] getNet]]
  $iterm connect $sram_net
  puts [format "%s/%s on %s, fed from above %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $name [$nearest getName] $distance]
}

# SCAN ORDER BY CLOCK LEAF
# The chains are stitched again, leaf by leaf, so that most scan connections join flops of one leaf net
source flow/smc_top/scan_chains.tcl
set scan_by_leaf 1
set scan_report $::env(TOP_REPORTS)/scan_chains_by_leaf.txt
source flow/common/scan_stitch.tcl

estimate_parasitics -placement
report_clock_arrival $::env(TOP_REPORTS)/4_1_tree.txt $lanes $lane_tree_range
puts [exec cat $::env(TOP_REPORTS)/4_1_tree.txt]
write_db [file dirname $::env(TOP_OUT)]/4_1_tree.odb

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair. Hold is repaired with margin
# at the fast corner, setup at the slow one; scan_en and test_mode are freed as in placement, so that the
# shift paths get their hold repair too.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
add_port_hold_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set_lane_latency slow
repair_timing -setup -setup_margin 10 -repair_tns 100
set_lane_latency fast
lane_port_hold_exclusion
repair_hold 5 2 10 30
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing $::env(TOP_REPORTS)/4_cts_timing.txt
puts [exec cat $::env(TOP_REPORTS)/4_cts_timing.txt]
report_clock_arrival $::env(TOP_REPORTS)/4_cts_tree.txt $lanes $lane_tree_range

write_db $::env(TOP_OUT)
