source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

read_db $build_dir/3_place.odb
apply_design_settings
read_sdc constraints/smc_lane.func.sdc

# CLOCK TREES
# One tree from each clock port: clk_core from the north edge, rx_clk and tx_clk from the south edge. The
# TX output flops are fixed under their pins, next to the tx_clk pin, so they take the first level of the
# tree. LVT buffers only, so that the tree keeps its delay at the fast corner and the SLVT share is left to
# the logic. Leaves drive clusters of 16 flops within 8 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 8 \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF TRIM
# The top balances its own registers against the middle of the lane's clk_core tree, so the lane's spread
# adds to the skew across both levels. Ungated leaves arrive a clock gate's delay before the gated ones:
# every leaf and clock gate whose registers arrive early of the latest unit gets delay buffers.
source flow/common/clock_trim.tcl
set latest 0.0
set arrivals [register_arrivals clk_core slow]
foreach unit [trim_units [ord::get_db_block] clk_core] {
  lassign $unit inst input output
  set mean [unit_mean $arrivals $output [string match ICG* [[$inst getMaster] getName]]]
  if {$mean ne ""} {
    set latest [expr {max($latest, $mean)}]
  }
}
trim_leaves clk_core $latest slow 25.0 BUFx4_ASAP7_75t_L clk_core_trim

# LEGALIZATION
detailed_placement
check_placement -verbose

# SUPPLIES
# Clock buffers join the supply nets
global_connect

file mkdir $build_dir/reports
estimate_parasitics -placement
report_stage $build_dir/reports/4_1_tree.txt
report_clock_skew -setup -digits 1 > $build_dir/reports/4_1_tree_skew.txt

write_db $build_dir/4_1_tree.odb
