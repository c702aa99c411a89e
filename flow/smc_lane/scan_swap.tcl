source flow/common/settings.tcl

set build_dir build/smc_lane
read_db $build_dir/2_1_floorplan.odb
apply_design_settings

source flow/common/scan_swap.tcl

write_db $build_dir/2_2_scan_swap.odb
