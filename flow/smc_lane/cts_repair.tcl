source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_report.tcl

read_db $build_dir/4_1_tree.odb
apply_design_settings

# PORT BUDGETS ON THE TREE
# The core ports are timed from the register at the mean clock arrival once the tree is built, so the SDC
# is read again with the tree's parasitics in place, and the parasitics again after its loads.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/smc_lane.func.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, both against the functional constraints. The scan
# paths from QN to SI are timed too, since the flops' hold checks do not depend on the scan enable. The
# 5 ps hold margin covers most of the few ps by which flat timing of the top reads hold worse. A wider
# one puts a buffer on every scan connection, whose own hold slack is 0 to 8 ps at the fast corner.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -setup_margin 10

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $build_dir/reports/4_cts.txt

write_db $build_dir/4_cts.odb
