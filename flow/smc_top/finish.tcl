source flow/smc_top/load_corners.tcl
source flow/smc_top/clock_arrival.tcl
set reports $::env(TOP_REPORTS)
set stem [file rootname $::env(TOP_OUT)]

# FILL, FINAL DATABASE, DEF, NETLIST AND PARASITICS
source flow/smc_top/final_outputs.tcl
if {$::env(TOP_OUT) ne "$stem.odb"} {
  error "TOP_OUT must end in .odb: $::env(TOP_OUT)"
}
fill_and_write_top $stem
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef

# TIMING ON THE EXTRACTED WIRES
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_stage_timing $reports/6_1_final_timing.txt
puts [exec cat $reports/6_1_final_timing.txt]
report_clock_arrival $reports/6_1_final_tree.txt [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smc_lane" u_lane*] { get_full_name $cell }]] \
  [lane_tree_slow]
puts [exec cat $reports/6_1_final_tree.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_final_electrical.txt
report_cell_usage
report_design_area
