source flow/smc_top/load_timing.tcl

# Slow corner (SS, 0.63 V, 100 C) with the SDC's 5% derates on cells and wires, ideal clocks and
# parasitics estimated from placement
estimate_parasitics -placement

set report $::env(TOP_REPORTS)/3_place_timing_$::env(TOP_MODE).rpt
set channel [open $report w]

# SLACK BY CLOCK
# Worst and total negative slack of the paths that each clock captures. Paths under a set_max_delay
# (the crossings) are counted apart.
proc slack_by_group {channel delay} {
  set worst [dict create]
  set total [dict create]
  set failing [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      set group "max delay"
    } elseif {[$path_end is_gated_clock]} {
      set group "gated clock"
    } else {
      set group [get_name [$path_end target_clk]]
    }
    set slack [get_property $path_end slack]
    if {![dict exists $worst $group]} {
      dict set worst $group $slack
      dict set total $group 0.0
      dict set failing $group 0
    }
    if {$slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {$slack < 0} {
      dict set total $group [expr {[dict get $total $group] + $slack}]
      dict incr failing $group
    }
  }
  foreach group [lsort [dict keys $worst]] {
    puts $channel [format "%-4s %-12s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" $delay $group \
      [dict get $worst $group] [dict get $total $group] [dict get $failing $group]]
  }
}
puts $channel "PLACED TIMING, [string toupper $::env(TOP_MODE)] MODE, SLOW CORNER, 5% OCV, IDEAL CLOCKS"
slack_by_group $channel max
slack_by_group $channel min
close $channel

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

puts [exec cat $report]
