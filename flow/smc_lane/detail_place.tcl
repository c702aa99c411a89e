source flow/common/settings.tcl

set build_dir build/smc_lane
read_db $build_dir/3_4_repair.odb
apply_design_settings

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Buffers from the repair join the supply nets, and every placed cell must reach the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_place.odb
