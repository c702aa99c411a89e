set top_routing_layer M7
set macro_lefs [concat $::env(TOP_MACRO_LEFS) $::env(LANE_LEF)]
set macro_libs [dict create slow [concat $::env(TOP_MACRO_SLOW_LIBS) $::env(LANE_LIB_SLOW)]]
source flow/common/settings.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(TOP_NETLIST)
link_design smc_top
apply_design_settings

# NETLIST CLEANUP
# Buffers from synthesis are sized for no wire; placement and repair put back those that are needed.
# Each tie cell gets one load, so that it can sit beside it. The new tie cells stand where their loads
# are before the floorplan exists, so they are left to the global placer.
remove_buffers
repair_tie_fanout */$tie_low_pin
repair_tie_fanout */$tie_high_pin
set tie_masters [list [lindex [split $tie_low_pin /] 0] [lindex [split $tie_high_pin /] 0]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    $inst setPlacementStatus NONE
  }
}

# PARTITION ROW
# The die is set by the row of eight lane partitions along the south edge. Lane origins are kept on a
# 0.432 um grid (site 0.054 um and M5 pitch 0.048 um), so that every copy's pins sit on the same tracks.
set lanes [get_cells -filter "ref_name == smc_lane" u_lane*]
if {[llength $lanes] != 8} {
  error "expected eight lane partitions, found [llength $lanes]"
}
set lane_master [[sta::sta_to_db_inst [lindex $lanes 0]] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

set grid_x 0.432
set channel_goal 8.0
set lane_pitch [expr {round(($lane_width + $channel_goal) / $grid_x) * $grid_x}]
set channel [expr {$lane_pitch - $lane_width}]
if {$channel > 10.0} {
  error "channel of $channel um is over the 10 um limit"
}

# TOP REGION
# Above the row stand the replay macros on a transport strip, which holds the registers that meet the
# lanes' north pins, with a 6.48 um strip above them for the clock entry from the north edge. The tag
# store and reorder buffer stand beside the replay macros, flush with the north core edge. The region's
# height is set by the top's own cells: their area once every flop is a scan flop, at 30% of the rows
# left beside the macros and their halos. The horizontal layers bind, not the rows: the lanes' words and
# the frame buses run along the region, and at half of the rows (a 64 um region) global routing overflowed
# on M2, M4 and M6 around the frame builder. The transport strip takes whatever that adds to the minimum
# of 10.8 um.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set halo 2.16
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master getName] eq "smc_lane"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    continue
  }
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFH${drive}_${flavour}]
    set width [ord::dbu_to_microns [$master getWidth]]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

set top_utilization 0.3
set replay_height 46.8
set north_strip 6.48
set transport_strip_minimum 10.8
set row_width [expr {7 * $lane_pitch + $lane_width}]
set region_height [expr {($cell_area / $top_utilization + $macro_area) / $row_width}]
set region_height [expr {max($region_height, $transport_strip_minimum + $replay_height + $north_strip)}]
set transport_strip [expr {$region_height - $replay_height - $north_strip}]

# DIE AND CORE
# The core margin of 2.16 um holds the pins' wires only: the lanes are flush with the south, west and east
# core edges, so no short rows are left beside them.
set site_width 0.054
set row_height 0.27
set margin 2.16
set core_width [expr {ceil((7 * $lane_pitch + $lane_width) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil(($lane_height + $region_height) / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "FLOORPLAN lane %.3f x %.3f um, pitch %.3f um, channel %.3f um" $lane_width $lane_height $lane_pitch $channel]
puts [format "FLOORPLAN top cells %.0f um2 after the scan swap, top region %.2f um, transport strip %.2f um" \
  $cell_area $region_height $transport_strip]

odb::dbIntProperty_create $block lane_pitch [ord::microns_to_dbu $lane_pitch]
odb::dbIntProperty_create $block transport_strip [ord::microns_to_dbu $transport_strip]

write_db $::env(TOP_OUT)
