source flow/smc_top/load_timing.tcl

# SCAN FLOPS
# Plain flops become scan flops before placement, so that the placer sees their real size.
source flow/common/scan_swap.tcl

# GLOBAL PLACEMENT
# Timing and routability driven. The floorplan sized the top region for half of its rows, and the target
# density stands ten points above that, so that the repair buffers and the clock tree find room near their
# nets.
global_placement -timing_driven -routability_driven -density 0.6

write_db $::env(TOP_OUT)
