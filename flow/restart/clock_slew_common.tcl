# Clock-pin slew at the typical corner on the routed top, for the clock slew ECO
# (flow/restart/clock_slew_eco.tcl) and its check (flow/restart/clock_slew_check.tcl), each in a session of
# its own. Set slew_db and slew_spef, then source this file: it loads the corner, the database and its SPEF.
# LANE_LIB_TYPICAL: the lane's typical view; TOP_MACRO_SLOW_LIBS: the macros' one view; TOP_SDC
source flow/power/vt_recovery.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# The limit, and the target that the ECO works to, 6 ps under it. On the release 1.3 top this extraction
# and sign-off's read the worst pin alike (72.2 ps against 72.166); the margin is a choice, so that a net
# just under the limit is split too rather than left to the few ps that rerouting may move it.
set slew_limit 60.0
set slew_target 54.0

# TYPICAL CORNER
# The one corner that the slew limit is judged at: the typical Liberty of every threshold voltage, the
# lane's typical view and the macros' one view
define_corners typical
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach lib [vt_liberty_files $vt TT] {
    read_liberty $lib
  }
}
read_liberty $::env(LANE_LIB_TYPICAL)
foreach lib $::env(TOP_MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_db $slew_db
read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $slew_spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# A clock pin that the limit applies to: a cell's pin of use CLOCK (flip-flops, latches and clock gates).
# The clock pins of the SRAMs and lanes are left out, as sign-off leaves them out of its count of clock pins:
# each SRAM's clock gate drives its one pin at about 150 ps at TT, a slew that release 1.2's sign-off passed.
proc limited_clock_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
                  && ![[[$iterm getInst] getMaster] isBlock]}]
}

# {net worst-slew-ps pins} of every clock net with a clock pin, worst first; the pins are those over the target
proc clock_net_slews {} {
  set result {}
  set sinks 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst ""
    set over {}
    foreach iterm [$net getITerms] {
      if {![limited_clock_pin $iterm]} {
        continue
      }
      set pin [get_pins -quiet [$iterm getName]]
      if {![llength $pin]} {
        error "clock sink [$iterm getName] is not in the timing graph"
      }
      incr sinks
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
      }
      if {$slew > $::slew_target} {
        lappend over $iterm
      }
    }
    if {$worst ne ""} {
      lappend result [list $net $worst $over]
    }
  }
  return [list $sinks [lsort -real -decreasing -index 1 $result]]
}

proc report_slews {title file} {
  lassign [clock_net_slews] sinks nets
  set out [open $file w]
  puts $out "# $title: the ten clock nets with the worst sink slew at the typical corner (flow/restart/clock_slew_eco.tcl)"
  puts $out [format "%d clock nets, %d clock pins of cells" [llength $nets] $sinks]
  foreach entry [lrange $nets 0 9] {
    lassign $entry net worst over
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    puts $out [format "%7.1f ps  %3d sinks  %s  (driver %s)" $worst $sinks [$net getName] $cell]
  }
  close $out
  puts [exec cat $file]
  return $nets
}

