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

# ROUTING, FILL AND OUTPUTS
source flow/eco/route.tcl
route_and_write_top $touched $reports/6_1_slew $::env(TOP_LOG) "clock slew ECO" $stem
