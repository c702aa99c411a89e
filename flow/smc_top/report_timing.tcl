source flow/smc_top/load_timing.tcl
source flow/common/reports.tcl

# Slow corner (SS, 0.63 V, 100 C) with the SDC's 5% derates on cells and wires, ideal clocks and
# parasitics estimated from placement
estimate_parasitics -placement

set report $::env(TOP_REPORTS)/3_place_timing_$::env(TOP_MODE).rpt
set channel [open $report w]

# SLACK BY CLOCK
# Worst and total negative slack of the paths that each clock captures. Paths under a set_max_delay
# (the crossings) are counted apart.
proc slack_by_group {channel delay} {
  foreach row [slack_by_clock $delay] {
    lassign $row group worst total failing
    puts $channel [format "%-4s %-12s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" $delay $group \
      $worst $total $failing]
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
