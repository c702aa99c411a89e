source flow/smc_top/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/smc_top/clock_arrival.tcl
add_port_hold_margin 10
set reports $::env(TOP_REPORTS)
set out_dir [file dirname $::env(TOP_OUT)]

# GLOBAL ROUTE
# Signals route on M2 to M7 (M1 holds the cells' pins) and clocks on M4 to M7; M8 and M9 carry only the
# supply mesh. A quarter of the tracks on M2 and M3, where the cells' pins are reached, is held back for
# the detailed router, and a tenth above: with a quarter on every layer the horizontal layers overflowed
# around the frame builder.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/5_1_grt_timing.txt
puts [exec cat $reports/5_1_grt_timing.txt]

# REPAIR ON ROUTED WIRES
# Setup at the slow corner and hold with margin at the fast one, on the global route's parasitics. The scan
# enable and test mode are freed for the repair, as in placement. A second round repairs the setup that
# the first round's hold buffers and legalization took, and the hold that its setup repair took. Slew keeps
# a 20% margin: after detailed routing, a net that met the limit here with 10% missed it by 45 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  set_lane_latency slow
  repair_timing -setup -setup_margin 10 -repair_tns 100
  set_lane_latency fast
  lane_port_hold_exclusion
  repair_hold 5 2 10 5
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
estimate_parasitics -global_routing
report_stage_timing $reports/5_1_grt_repaired_timing.txt
puts [exec cat $reports/5_1_grt_repaired_timing.txt]
report_clock_arrival $reports/5_1_grt_tree.txt [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smc_lane" u_lane*] { get_full_name $cell }]] \
  [lane_tree_slow]
# ANTENNAS
# The kit has no diode cell, so long nets are repaired by jumpers to a higher layer
repair_antennas -jumper_only -iterations 5 -ratio_margin 20
check_placement -verbose
write_db $::env(TOP_OUT)
