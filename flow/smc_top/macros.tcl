read_db $::env(TOP_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2.0}]

# Macro origins stay on a 0.432 um grid in x (site and M5 pitch) and a 2.16 um grid in y (row height and
# M4 pitch), so that the macros' M4 pins lie on routing tracks.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macro_size {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_sram {cell x y orient} {
  set inst [sta::sta_to_db_inst $cell]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-55s %-22s %8.3f %8.3f %s" [get_full_name $cell] [get_property $cell ref_name] $x $y $orient]
}

# The one SRAM of a master whose instance name matches a pattern
proc sram {master pattern} {
  set cells [get_cells -hier -filter "ref_name == $master" $pattern]
  if {[llength $cells] != 1} {
    error "expected one $master matching $pattern, found [llength $cells]"
  }
  return $cells
}

set lane_top 0
foreach lane [get_cells -filter "ref_name == smc_lane" u_lane*] {
  set box [[sta::sta_to_db_inst $lane] getBBox]
  set lane_top [expr {max($lane_top, [ord::dbu_to_microns [$box yMax]])}]
}

# REPLAY BUFFER
# Two 64 x 256 macros side by side at the centre, on the transport strip above the row. The low half
# (frame bits 255:0, lanes 0 to 3) stands west, the high half (bits 511:256, lanes 4 to 7) east. Their
# pins face each other across a 30.24 um gap that holds the frame builder, the frame CRC and the clock
# trunk. In R0 the pins are on the west edge, so the west macro is mirrored (MY).
set replay_low [sram fakeram7_64x256 *replay*low*]
set replay_high [sram fakeram7_64x256 *replay*high*]
set replay_gap 30.24
set transport_strip [ord::dbu_to_microns [odb::dbIntProperty_getValue [odb::dbIntProperty_find $block transport_strip]]]
lassign [macro_size $replay_low] replay_width replay_height
set replay_y [expr {ceil(($lane_top + $transport_strip) / 2.16) * 2.16}]
set replay_west_x [snap [expr {$centre_x - $replay_gap / 2.0 - $replay_width}] 0.432]
set replay_east_x [snap [expr {$centre_x + $replay_gap / 2.0}] 0.432]
place_sram $replay_low $replay_west_x $replay_y MY
place_sram $replay_high $replay_east_x $replay_y R0

# TAG STORE AND REORDER BUFFER
# The 128 x 64 register files stand flush with the north core edge, beside the replay macros: the tag
# store (written at allocation) on the request side to the west, the reorder buffer (read at retirement)
# on the response side to the east. The two halves of a tag-store bank are read together and stand back
# to back, low half west, so that the pair's pins face the logic on both sides. The 14.04 um channels
# between groups hold the read registers and keep rows long enough for tap cells.
set group_channel 14.04
lassign [macro_size [sram fakeregfile_128x64 *tag_store*even_low*]] regfile_width regfile_height
set regfile_y [expr {floor(($core_top - $regfile_height) / 2.16) * 2.16}]

# West of the replay macros, from east to west: odd bank, channel, even bank.
set x [snap [expr {$replay_west_x - $group_channel - 2 * $regfile_width}] 0.432]
place_sram [sram fakeregfile_128x64 *tag_store*odd_low*] $x $regfile_y R0
place_sram [sram fakeregfile_128x64 *tag_store*odd_high*] [expr {$x + $regfile_width}] $regfile_y MY
set x [snap [expr {$x - $group_channel - 2 * $regfile_width}] 0.432]
place_sram [sram fakeregfile_128x64 *tag_store*even_low*] $x $regfile_y R0
place_sram [sram fakeregfile_128x64 *tag_store*even_high*] [expr {$x + $regfile_width}] $regfile_y MY

# East of the replay macros, even bank west: its pins face the frame checker that writes it, the odd
# bank's face the retirement logic and the response pins.
set x [snap [expr {$replay_east_x + $replay_width + $group_channel}] 0.432]
place_sram [sram fakeregfile_128x64 *reorder*even*] $x $regfile_y R0
place_sram [sram fakeregfile_128x64 *reorder*odd*] [expr {$x + $regfile_width}] $regfile_y MY

# HALOS AND ROWS
# Rows are cut 2.16 um around every SRAM, which keeps the M4 pins along its edge free for the router.
# The lanes keep the 0.54 um halo that the partition stage gave them.
cut_rows -halo_width_x 2.16 -halo_width_y 2.16

# CLOCK RESERVATION
# clk_core enters at the north edge centre. Its trunk runs down the gap between the replay macros to the
# row's north edge, and a spine runs along the lanes' north edges. Both corridors are soft blockages: the
# global placer keeps logic out of them, and the clock tree stage places the trunk and spine buffers there.
set trunk_half_width 1.08
set spine_height 2.16
create_blockage -region [list [expr {$centre_x - $trunk_half_width}] [expr {$lane_top + $spine_height}] \
  [expr {$centre_x + $trunk_half_width}] $core_top] -soft
create_blockage -region [list $core_left $lane_top $core_right [expr {$lane_top + $spine_height}]] -soft

write_db $::env(TOP_OUT)
