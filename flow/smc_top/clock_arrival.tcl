source /opt/signoff/sdc.tcl
source flow/common/netlist_query.tcl
source flow/common/reports.tcl
source flow/common/clock_trim.tcl

# A lane's own clk_core tree in ps, {earliest latest}: the min_clock_tree_path and max_clock_tree_path
# arcs (rise) of its Liberty view
proc lane_tree_range {liberty} {
  set text [read [open $liberty]]
  set start [string first "pin(\"clk_core\")" $text]
  set pin_text [string range $text $start [expr {$start + 2000}]]
  set range {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $pin_text -> value]} {
      error "no ${kind}_clock_tree_path arc on clk_core in $liberty"
    }
    lappend range $value
  }
  return $range
}

# The mean of early and late clock arrival at a pin (rising edge) in ps, at one corner
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "no clock arrival at $pin_name"
}

# LANE VIEWS FROM PLACEMENT
# A routed lane's Liberty view carries its clock tree in every clk_core arc, and its max_clock_tree_path arc
# gives the tree's latency. The views from the lane's placement have ideal clocks, so their arcs start at the
# pin. With those, LANE_TREE_PS and LANE_TREE_FAST_PS stand for the lane's tree at the slow and the fast
# corner: each lane's clk_core pin then gets its propagated arrival plus that figure as its latency, for the
# corner that the next step judges.
proc placed_lane_views {} {
  return [expr {[info exists ::env(LANE_TREE_PS)] && $::env(LANE_TREE_PS) ne ""}]
}

# The lane's own tree at the slow corner in ps, {earliest latest}. The top is balanced to their middle,
# which puts the lanes' registers and the top's as close together as the lanes' own spread allows.
proc lane_tree_slow {} {
  if {[placed_lane_views]} {
    return [list $::env(LANE_TREE_PS) $::env(LANE_TREE_PS)]
  }
  return [lane_tree_range $::env(LANE_LIB_SLOW)]
}

proc set_lane_latency {corner} {
  if {![placed_lane_views]} {
    return
  }
  set tree [dict get [dict create slow $::env(LANE_TREE_PS) fast $::env(LANE_TREE_FAST_PS)] $corner]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == smc_lane" u_lane*] -filter "name == clk_core"]
  unset_clock_latency $pins
  set latencies {}
  foreach pin $pins {
    lappend latencies [expr {[pin_arrival [get_full_name $pin] $corner] + $tree}]
  }
  foreach pin $pins latency $latencies {
    set_clock_latency $latency $pin
  }
}

# In a placed lane's view each lane clock pin carries the input capacitance of all its registers, which
# delays sdN_rx_clk and sdN_tx_clk at the port by over 200 ps. Hold from the ports into the lanes is then
# left to the routed views, and not repaired on the placed ones.
proc lane_port_hold_exclusion {} {
  if {[placed_lane_views]} {
    set_false_path -hold -from [all_inputs] -to [get_cells -filter "ref_name == smc_lane" u_lane*]
  }
}

# Inputs timed from the mean clock arrival get a second, earlier minimum in the repair sessions. The register
# that a budget refers to is chosen again in each session, so sign-off may measure from a later one, and flat
# timing reads hold a few ps worse than the top with its lanes' views.
proc add_port_hold_margin {margin} {
  foreach {clock ports} [list \
      clk_core {pe_req_valid pe_req_data* pe_rsp_ready scan_in[0] scan_in[3] scan_in[6] scan_in[9] scan_in[12] scan_in[15]
                scan_in[18] scan_in[21] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30]} \
      clk_fab {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[31]}] {
    set_input_delay -min [expr {-$margin}] {*}[at_mean_arrival $clock] -add_delay [get_ports $ports]
  }
}

# The mean clock arrival in ps at the registers below a net
proc net_register_mean {net corner} {
  set total 0.0
  set pins [register_clock_pins $net]
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# CLOCK ARRIVAL REPORT
# For each clock with registers at the top: their arrival at each corner. For clk_core also each lane's pin
# and its registers (pin plus the lane's own tree from its Liberty view, slow corner), and the insertion and
# skew across the top's registers and all lanes.
proc report_clock_arrival {report_file lanes lane_tree_slow} {
  set out [open $report_file w]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  puts $out "CLOCK ARRIVAL AT THE TOP'S REGISTERS (ps from the clock port)"
  dict for {clock pins} $latencies {
    foreach corner {slow fast} {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend values [expr {[dict get $corners $corner] * 1e12}]
        }
      }
      if {![llength $values]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-10s %-5s registers %5d  mean %6.1f  min %6.1f  max %6.1f  skew %6.1f" $clock $corner \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]]
      if {$clock eq "clk_core" && $corner eq "slow"} {
        set core_low $low
        set core_high $high
      }
    }
  }

  if {[placed_lane_views]} {
    unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == smc_lane" u_lane*] -filter "name == clk_core"]
  }
  lassign $lane_tree_slow tree_low tree_high
  puts $out "\nCLK_CORE AT THE LANES, SLOW CORNER (ps; lane tree $tree_low to $tree_high ps)"
  set all_low $core_low
  set all_high $core_high
  foreach lane $lanes {
    set arrival [pin_arrival $lane/clk_core slow]
    set low [expr {$arrival + $tree_low}]
    set high [expr {$arrival + $tree_high}]
    puts $out [format "%-8s pin %6.1f  registers %6.1f to %6.1f" $lane $arrival $low $high]
    set all_low [expr {min($all_low, $low)}]
    set all_high [expr {max($all_high, $high)}]
  }
  puts $out [format "\nclk_core slow, top and lanes: insertion %.1f ps, skew %.1f ps" $all_high [expr {$all_high - $all_low}]]
  close $out
}

# SLACK REPORT
# Worst and total negative slack by clock at each corner, setup and hold; paths under a set_max_delay are
# counted apart.
proc report_stage_timing {report_file} {
  set out [open $report_file w]
  foreach corner {slow fast} {
    set_lane_latency $corner
    foreach delay {max min} {
      foreach row [slack_by_clock $delay $corner] {
        lassign $row group worst total failing
        puts $out [format "%-5s %-5s %-12s WNS %9.1f ps  TNS %11.1f ps  failing %d" $corner \
          [expr {$delay eq "max" ? "setup" : "hold"}] $group $worst $total $failing]
      }
    }
  }
  close $out
}

# Hold at the fast corner with margin, keeping the setup margin given. The scan connections (QN to SI) are
# repaired apart with a smaller margin: within one clock leaf their slack is a few ps, and the larger
# margin would put a buffer on most of them.
# A lane's Liberty view holds one clock-to-output table per output, built from the late arrivals, so hold
# from a lane output reads better at the top than in flat timing, which takes the lane's early arrivals
# (15 registers of u_rx_path.u_align missed hold at FF by up to 1.6 ps flat where the views read +10 ps or
# more). The repair therefore takes the lanes' arcs with an early derate of lane_early_derate in place of
# the SDC's 0.95, and restores the SDC's figure after it.
set lane_early_derate 0.90
proc repair_hold {margin scan_margin setup_margin buffer_percent} {
  set lanes [get_cells -filter "ref_name == smc_lane" u_lane*]
  set_timing_derate -early -cell_delay $::lane_early_derate $lanes
  set scan_flops [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to SI $scan_flops
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $setup_margin \
        -max_buffer_percent $buffer_percent} message]} {
    puts "Hold repair stopped: $message"
  }
  unset_disable_timing -from CLK -to SI $scan_flops
  if {[catch {repair_timing -hold -hold_margin $scan_margin -setup_margin $setup_margin \
        -max_buffer_percent $buffer_percent} message]} {
    puts "Hold repair of the scan connections stopped: $message"
  }
  set_timing_derate -early -cell_delay 0.95 $lanes
}
