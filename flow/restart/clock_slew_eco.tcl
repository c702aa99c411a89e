# Clock slew ECO on the routed release 1.3 top, ahead of release 1.2's clock and hold ECO.
# Sign-off holds the slew at every clock pin to 60 ps at the typical corner. A clock net whose sinks come
# near that gets a clone of its driver: the sinks are parted into two groups by place, the driver moves to
# the middle of one group and its clone, the same cell on the same input net, to the middle of the other.
# Each driver then has about half the wire and half the pins, and every sink keeps the number of cells
# above it. The clones and moved drivers are legalized with every other cell held, the nets whose pins
# changed are routed again, and the level is filled and extracted as in its final stage. The slew after the
# ECO is read in a session of its own (flow/restart/clock_slew_check.tcl): read again in this session, the
# new SPEF left every slew as it was before the ECO.
# TOP_IN: the routed database (its SPEF beside it); TOP_OUT: the database to write; TOP_REPORTS: reports
# LANE_LIB_TYPICAL: the lane's typical view; TOP_MACRO_SLOW_LIBS: the macros' one view; TOP_SDC
set reports $::env(TOP_REPORTS)
set stem [file rootname $::env(TOP_OUT)]
file mkdir $reports
set slew_db $::env(TOP_IN)
set slew_spef [file rootname $::env(TOP_IN)].spef
source flow/restart/clock_slew_common.tcl

set nets_before [report_slews "before the ECO" $reports/6_1_slew_before.txt]

# The fillers go, so that the moved cells find room, and the global router keeps the routed nets' guides:
# the adjustments are those of the top's routing stage (flow/smc_top/route.tcl)
remove_fillers
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

# SPLIT
# Two groups by k-means on the sinks' places, started from the two sinks furthest apart on the wider axis
proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc two_groups {iterms} {
  set places {}
  foreach iterm $iterms {
    lappend places [iterm_place $iterm]
  }
  set xs [lmap p $places {lindex $p 0}]
  set ys [lmap p $places {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -integer -indices [lmap p $places {lindex $p $axis}]]
  set centres [list [lindex $places [lindex $order 0]] [lindex $places [lindex $order end]]]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    set sums [list {0 0 0} {0 0 0}]
    foreach iterm $iterms place $places {
      set best 0
      set distance {}
      foreach centre $centres {
        lappend distance [expr {abs([lindex $place 0] - [lindex $centre 0]) + abs([lindex $place 1] - [lindex $centre 1])}]
      }
      set best [expr {[lindex $distance 1] < [lindex $distance 0] ? 1 : 0}]
      lset groups $best [concat [lindex $groups $best] [list $iterm]]
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + [lindex $place 0]}] [expr {$sy + [lindex $place 1]}] [expr {$n + 1}]]
    }
    set moved 0
    foreach index {0 1} {
      lassign [lindex $sums $index] sx sy n
      if {$n == 0} {
        continue
      }
      set centre [list [expr {$sx / $n}] [expr {$sy / $n}]]
      if {$centre ne [lindex $centres $index]} {
        set moved 1
      }
      lset centres $index $centre
    }
    if {!$moved} {
      break
    }
  }
  return [list $groups $centres]
}

set edits [open $reports/6_1_slew_edits.txt w]
puts $edits "# Clock drivers cloned by flow/restart/clock_slew_eco.tcl: nets whose worst sink slew at the typical corner was over $slew_target ps"
set touched [dict create]
set moved_cells {}
set clones 0
foreach entry $nets_before {
  lassign $entry net worst over
  if {$worst <= $slew_target} {
    break
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    # A port's own net: nothing here to clone; the check after the ECO judges it against the limit
    puts $edits [format "%s: %.1f ps, driven by a port, left as it is" [$net getName] $worst]
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
    }
  }
  if {$outputs != 1} {
    error "clock net [$net getName] ($worst ps): its driver [$inst getName] drives $outputs nets"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [two_groups $sinks] groups centres
  if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
    error "clock net [$net getName]: the sinks do not part into two groups"
  }
  set name [$inst getName]_slew
  set clone [odb::dbInst_create $block $master $name]
  set input_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      lappend input_nets [$iterm getNet]
    }
  }
  set clone_net [odb::dbNet_create $block [$net getName]_slew]
  $clone_net setSigType CLOCK
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  foreach iterm [lindex $groups 1] {
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach cell [list $inst $clone] centre $centres {
    $cell setLocation [expr {round([lindex $centre 0] - [$master getWidth] / 2)}] \
      [expr {round([lindex $centre 1] - [$master getHeight] / 2)}]
    $cell setPlacementStatus PLACED
    lappend moved_cells $cell
  }
  foreach touched_net [concat $input_nets [list $net $clone_net]] {
    dict set touched [$touched_net getName] $touched_net
  }
  incr clones
  puts $edits [format "%s: %.1f ps, %d sinks; %s (%s) keeps %d, clone %s takes %d" [$net getName] $worst \
    [llength $sinks] [$inst getName] [$master getName] [llength [lindex $groups 0]] $name [llength [lindex $groups 1]]]
}
puts $edits "summary: $clones drivers cloned"
close $edits
puts [exec cat $reports/6_1_slew_edits.txt]
if {$clones == 0} {
  puts "No clock net over $slew_target ps: nothing to change"
}

# PLACEMENT
# Only the clones and the drivers they split from move: every other cell is held meanwhile
set held [dict create]
foreach cell [$block getInsts] {
  if {[lsearch -exact $moved_cells $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
    dict set held [$cell getName] $cell
    $cell setPlacementStatus FIRM
  }
}
detailed_placement
dict for {name cell} $held {
  $cell setPlacementStatus PLACED
}
check_placement -verbose
set edits [open $reports/6_1_slew_edits.txt a]
foreach cell $moved_cells {
  lassign [$cell getLocation] x y
  puts $edits [format "placed %s at %.3f %.3f" [$cell getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
close $edits

# ROUTING
# The nets whose pins changed or moved lose their wires and are routed again, globally along this session's
# routes and then in detail around every other wire
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/6_1_slew_congestion.rpt
# The router can stop at the start with DRT-1231, a pin with no access point, on a net that was not
# touched (one such pin lay 20 um from the nearest moved cell). The wires of that pin's net are removed
# too and the router runs again, as often as it takes, up to 6 times; after that, or where the log does not
# name the pin, every signal wire is removed and the router follows the global routes. TOP_LOG is the
# file that this session's output goes to.
proc route_in_detail {} {
  detailed_route -output_drc $::reports/6_1_slew_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
}
set log_name $::env(TOP_LOG)
set attempt 0
set all_wires_removed 0
while {[catch route_in_detail message]} {
  incr attempt
  set log [open $log_name]
  set log_text [read $log]
  close $log
  set pin_names [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text]
  set pin_name [lindex $pin_names end]
  set iterm [expr {$pin_name eq "" ? "NULL" : [$block findITerm $pin_name]}]
  if {$all_wires_removed || ![string match *DRT-1231* $message]} {
    error "detailed routing failed after the clock slew ECO: $message"
  }
  if {$attempt > 6 || $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    puts "Clock slew ECO: DRT-1231 again (attempt $attempt, pin '$pin_name'): every signal wire is removed"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set all_wires_removed 1
  } else {
    puts "Clock slew ECO: DRT-1231 on $pin_name (attempt $attempt): the wires of [[$iterm getNet] getName] are removed"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
}
if {![design_is_routed]} {
  error "the top has unrouted nets after the clock slew ECO"
}
# The router writes its report when it ends with violations
if {[file exists $reports/6_1_slew_drc.rpt]} {
  set drc [open $reports/6_1_slew_drc.rpt]
  set drc_text [read $drc]
  close $drc
  if {[regexp -all {violation type} $drc_text]} {
    error "the clock slew ECO left routing violations: $reports/6_1_slew_drc.rpt"
  }
}
check_antennas -report_file $reports/6_1_slew_antenna.rpt

# FILL AND OUTPUTS
# As the top's final stage, with RVT fillers as well: the top's hold ECO has turned some cells into their
# RVT twins since that stage filled the rows
source flow/smc_top/final_outputs.tcl
lappend top_filler_cells FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
fill_and_write_top $stem

