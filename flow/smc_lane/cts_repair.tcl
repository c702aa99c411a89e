source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

read_db $build_dir/4_1_tree.odb
apply_design_settings
read_constraints_on_tree -placement

# TIMING REPAIR
repair_setup_and_hold 0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $build_dir/reports/4_cts.txt

write_db $build_dir/4_cts.odb
