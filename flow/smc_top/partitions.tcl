read_db $::env(TOP_IN)
set block [ord::get_db_block]

# LANE PARTITIONS
# u_lane0 to u_lane7 stand west to east, flush with the south core edge, so that their SerDes pins face
# the south die edge and lane k's core pins meet the top region at the row's north edge. Each keeps a
# 0.54 um halo, so that top cells in the channels do not abut its edge.
set core [$block getCoreArea]
set lane_pitch [ord::dbu_to_microns [odb::dbIntProperty_getValue [odb::dbIntProperty_find $block lane_pitch]]]
set x_first [ord::dbu_to_microns [$core xMin]]
set y_row [ord::dbu_to_microns [$core yMin]]

foreach lane [get_cells -filter "ref_name == smc_lane" u_lane*] {
  set index [string range [get_name $lane] 6 end]
  set x [expr {$x_first + $index * $lane_pitch}]
  place_macro -macro_name [get_name $lane] -location [list $x $y_row] -orientation R0 -exact
  odb::dbBox_create [sta::sta_to_db_inst $lane] 540 540 540 540
  puts [format "PARTITION %s at %.3f %.3f R0" [get_name $lane] $x $y_row]
}

# CHANNELS
# The channels between lanes carry routing and buffers only. Soft blockages keep the global placer's
# logic out of them, while repair and clock buffers may still be legalized there.
for {set index 0} {$index < 7} {incr index} {
  set west [[$block findInst u_lane$index] getBBox]
  set east [[$block findInst u_lane[expr {$index + 1}]] getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$west xMax]] [ord::dbu_to_microns [$west yMin]] \
    [ord::dbu_to_microns [$east xMin]] [ord::dbu_to_microns [$east yMax]]] -soft
}

write_db $::env(TOP_OUT)
