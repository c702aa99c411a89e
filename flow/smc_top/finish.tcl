source flow/smc_top/load_corners.tcl
source flow/smc_top/clock_arrival.tcl
set reports $::env(TOP_REPORTS)
set stem [file rootname $::env(TOP_OUT)]

# FILL
# Plain fillers of both threshold voltages, so that a gap next to an SLVT cell continues its implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $filler_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# NET NAMES
source flow/common/netlist_query.tcl
rename_nets_named_as_instances

# FINAL DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches
write_db $::env(TOP_OUT)
write_def $stem.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_cells] $stem.v
write_abstract_lef -bloat_occupied_layers $stem.lef

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners. M8 and M9 carry no signal,
# but the kit gives them no resistance, so they get the extraction rules' values for the supply reports.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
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
