source flow/common/settings.tcl

set build_dir build/smc_lane
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design smc_lane
apply_design_settings
read_sdc constraints/smc_lane.func.sdc

# NETLIST CLEANUP
# Buffers from synthesis are sized for no wire; placement and repair put back those that are needed.
# Each tie cell gets one load, so that it can sit beside it.
remove_buffers
repair_tie_fanout */$tie_low_pin
repair_tie_fanout */$tie_high_pin

# OUTLINE
# The width is fixed by the row: eight lanes and seven 8 um channels in about 380 um.
# The rows give 58% utilization for the cell area after the scan swap, which replaces each DFFHQNxN by the
# wider SDFHxN. They come in pairs, so that copies of the lane can stand on the top's rows in either
# orientation, and one row height is left empty at the north and south edges, so that the outer supply
# rails lie inside the outline and keep their vias.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lane_width 40.5
set utilization 0.58
set row_height 0.27
set edge_margin 0.27

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive vt_suffix]} {
    set master [$db findMaster SDFH${drive}_${vt_suffix}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set rows [expr {2 * int(ceil($cell_area / $utilization / $lane_width / $row_height / 2))}]
set lane_height [expr {$rows * $row_height + 2 * $edge_margin}]
puts [format "Lane outline: %.3f x %.3f um, %d rows, for %.1f um2 of cells after the scan swap" \
  $lane_width $lane_height $rows $cell_area]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 $edge_margin $lane_width [expr {$lane_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

write_db $build_dir/2_1_floorplan.odb
