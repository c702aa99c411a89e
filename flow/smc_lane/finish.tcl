source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

read_db $build_dir/5_3_eco.odb
source flow/smc_lane/rvt_flops.tcl
apply_design_settings

# FILL
# Plain fillers only: the kit's decap cells, placed after routing, can break spacing to the wires. Each
# threshold voltage has its own, so that a gap next to an SLVT cell continues its implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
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
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_cells] $build_dir/6_final.v

# ABSTRACT
# Every layer that the lane uses is blocked over the whole outline, so the top routes nothing across it
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# TIMING ON THE EXTRACTED WIRES
set ::clock_tree_built 1
read_sdc constraints/smc_lane.func.sdc
report_stage $build_dir/reports/6_final.txt
