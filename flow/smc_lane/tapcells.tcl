source flow/common/settings.tcl

set build_dir build/smc_lane
read_db $build_dir/2_2_scan_swap.odb
apply_design_settings

# WELL TAPS
# The kit wants every cell within 30 um of a tap. The taps at both ends of each row leave at most
# 20.25 um in the 40.5 um lane, so a pitch wider than the lane adds none inside the rows.
tapcell -distance 45 -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $build_dir/2_3_tapcells.odb
