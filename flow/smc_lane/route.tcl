source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

read_db $build_dir/4_cts.odb
apply_design_settings

# The clocks are read ahead of routing, so that their nets take M4 to M6 and route first
read_constraints_on_tree -placement

# GLOBAL ROUTING
# Signals on M2 to M6 and clocks on M4 to M6, as the settings give; M7 and above belong to the top. A
# quarter of each layer's tracks is held back for the detailed router's detours and pin access.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage $build_dir/reports/5_1_grt_before_repair.txt

# TIMING REPAIR ON THE GLOBAL ROUTES
# Cells that the repair adds or moves are legalized and their nets routed again. Legalization moves some
# clock buffers, and their rerouted nets shift the hold of scan connections between gated branches by up
# to 8 ps, so a second round repairs what the first one's legalization undid. The scan connections get
# 3 ps of hold margin here, against the change from global routes to extracted wires.
foreach round {1 2} {
  repair_setup_and_hold 3
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage $build_dir/reports/5_1_grt.txt

write_db $build_dir/5_1_grt.odb
