source flow/common/reports.tcl

# Worst and total slack of one path group at one corner, in ps
proc group_slack {group scene side} {
  set ends [find_timing_paths -path_delay $side -path_group [list $group] -scenes [list $scene] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list [llength $ends] [get_property [lindex $ends 0] slack] $total]
}

# Setup and hold by path group and corner, clock insertion and skew at the registers, electrical
# violations and cells, for one stage
proc report_stage {report_file} {
  set out [open $report_file w]

  puts $out "SLACK BY PATH GROUP AND CORNER (ps)"
  foreach scene {slow fast} {
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} {
        continue
      }
      foreach side {max min} {
        set figures [group_slack $group $scene $side]
        if {![llength $figures]} {
          continue
        }
        lassign $figures count worst total
        puts $out [format "%-5s %-5s %-12s endpoints %6d  WNS %8.1f  TNS %10.1f" \
          $scene [dict get {max setup min hold} $side] $group $count $worst $total]
      }
    }
  }

  # Register clock pins only: clock gates and their enables are no sinks
  puts $out "\nCLOCK ARRIVAL AT THE REGISTERS (ps from the clock port)"
  set arrivals [::clock_arrival::latencies]
  foreach clock [lsort [dict keys $arrivals]] {
    foreach scene {slow fast} {
      set times {}
      dict for {pin corners} [dict get $arrivals $clock] {
        if {[dict exists $corners $scene]} {
          lappend times [expr {1e12 * [dict get $corners $scene]}]
        }
      }
      if {![llength $times]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      puts $out [format "%-9s %-5s registers %5d  mean %6.1f  min %6.1f  max %6.1f  skew %6.1f" \
        $clock $scene [llength $times] $mean $least $most [expr {$most - $least}]]
    }
  }

  puts $out "\nELECTRICAL"
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_cell_summary [file rootname $report_file]_cells.txt
}

# Setup at the slow corner and hold at the fast one, against the functional constraints. Hold gets 5 ps of
# margin for the few ps by which flat timing of the top reads it worse. The scan connections from QN to SI
# are repaired apart, with the smaller margin given: their hold slack is 0 to 8 ps at the fast corner, so
# 5 ps would put a buffer on most of the 3,800 of them. Their hold check does not depend on the scan
# enable, so the functional constraints time them too.
proc repair_setup_and_hold {scan_hold_margin} {
  repair_design
  repair_timing -setup -setup_margin 10

  set scan_flops [get_lib_cells */SDFH*]
  set_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin 5 -setup_margin 10
  unset_disable_timing -from CLK -to SI $scan_flops
  repair_timing -hold -hold_margin $scan_hold_margin -setup_margin 10
}

# The functional constraints on a built tree. The core ports are timed from the register at the mean
# clock arrival, so the SDC is read with the parasitics in place, and the parasitics are estimated again
# after its loads.
proc read_constraints_on_tree {parasitics} {
  estimate_parasitics $parasitics
  read_repair_constraints
  estimate_parasitics $parasitics
}

# The functional constraints on a built tree. The shift mode keeps the same SerDes budgets at the RX and TX
# pins, so the functional hold repair serves both modes.
proc read_repair_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/smc_lane.func.sdc
}
