source flow/smc_top/load_corners.tcl
set reports $::env(TOP_REPORTS)

# DETAILED ROUTE
# On the layers that set_routing_layers gives: signals on M2 to M7, clocks on M4 to M7
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt
write_db $::env(TOP_OUT)
