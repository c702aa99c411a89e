source flow/common/settings.tcl

set build_dir build/smc_lane
read_db $build_dir/3_1_port_flops.odb
apply_design_settings
read_sdc constraints/smc_lane.func.sdc

# GLOBAL PLACEMENT
# Timing driven. The target density stands ten points above the 58% utilization, so that the buffers of
# the repair and the clock tree find room near their nets.
global_placement -timing_driven -density 0.68

write_db $build_dir/3_2_global_place.odb
