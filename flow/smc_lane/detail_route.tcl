source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

read_db $build_dir/5_1_grt.odb
apply_design_settings

# DETAILED ROUTING
# Along the global routes kept in the database, on the layers that the settings give
detailed_route \
  -output_drc $build_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if {![design_is_routed]} {
  error "the lane has unrouted nets"
}
check_antennas -report_file $build_dir/reports/5_route_antennas.txt

write_db $build_dir/5_route.odb
