source flow/common/pins.tcl
read_db $::env(TOP_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set centre_x [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# The west and east edges of a group of register files
proc group_edges {pattern} {
  set left 1e9
  set right -1e9
  foreach cell [get_cells -hier -filter "ref_name == fakeregfile_128x64" $pattern] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
    set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
  }
  return [list $left $right]
}

# SERDES
# Each top SerDes port is placed on the south die edge straight below the lane pin that it drives or
# reads, on that pin's layer, so that the connection is one short vertical wire.
set serdes_count 0
foreach lane [get_cells -filter "ref_name == smc_lane" u_lane*] {
  set inst [sta::sta_to_db_inst $lane]
  set lane_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getBBox] yMin] != $lane_bottom} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [ord::dbu_to_microns [$box dx]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -pin_size [list $width 0.192] \
        -force_to_die_boundary
      incr serdes_count
    }
  }
}
puts "PINS $serdes_count SerDes ports below their lane pins"

# PACKET ENGINES AND CORE CLOCK
# clk_core and rst_core_n enter at the north edge centre, where the clock trunk starts. The request link
# lies west of the tag store, whose allocation stage it feeds, and the response link east of the reorder
# buffer, whose retirement stage drives it, so the six register files stand between the two links. Each
# link takes 0.288 um a pin, with its valid and ready in the middle of the data bits.
set pin_pitch 0.288
set north_taken {}
proc place_north {pins left right} {
  global north_taken
  place_edge_pins $pins north $left $right M5
  lappend north_taken [list [expr {$left - 0.5}] [expr {$right + 0.5}]]
}

place_north [list clk_core rst_core_n] [expr {$centre_x - 0.5}] [expr {$centre_x + 0.5}]

set request [concat [lrange [port_names pe_req_data*] 0 63] pe_req_valid pe_req_ready [lrange [port_names pe_req_data*] 64 127]]
set end [expr {[lindex [group_edges *tag_store*] 0] - 1.08}]
place_north $request [expr {$end - [llength $request] * $pin_pitch}] $end

set response [concat [lrange [port_names pe_rsp_data*] 0 63] pe_rsp_valid pe_rsp_ready [lrange [port_names pe_rsp_data*] 64 127]]
set start [expr {[lindex [group_edges *reorder*] 1] + 1.08}]
place_north $response $start [expr {$start + [llength $response] * $pin_pitch}]

# SCAN AND TEST
# Scan ports are timed in the functional mode too, against their chain's clock, so each stands close to
# its chain. A lane's six scan ports stand on the north edge above the lane, as near to its own scan pins
# as the links leave room. The top's seven core chains are cut into columns by x, and each chain's pair
# stands above its column. scan_en and test_mode sit beside the clock pins, from where their trees
# reach the whole top region, and the fabric chain stays with the AHB pins.
proc place_north_group {pins centre} {
  global north_taken pin_pitch core
  set width [expr {[llength $pins] * $pin_pitch}]
  set low [expr {[ord::dbu_to_microns [$core xMin]] + 1.0}]
  set high [expr {[ord::dbu_to_microns [$core xMax]] - 1.0 - $width}]
  for {set step 0} {$step < 2000} {incr step} {
    set left [expr {$centre - $width / 2.0 + ($step % 2 ? 1 : -1) * ($step / 2) * $pin_pitch}]
    if {$left < $low || $left > $high} {
      continue
    }
    set clear 1
    foreach span $north_taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      place_north $pins $left [expr {$left + $width}]
      return
    }
  }
  error "no room on the north edge for $pins"
}

foreach lane [get_cells -filter "ref_name == smc_lane" u_lane*] {
  set inst [sta::sta_to_db_inst $lane]
  set index [string range [$inst getName] 6 end]
  set pins {}
  set sum 0.0
  for {set k 0} {$k < 3} {incr k} {
    set bit [expr {3 * $index + $k}]
    lappend pins scan_in\[$bit\] scan_out\[$bit\]
    foreach name [list scan_in\[$k\] scan_out\[$k\]] {
      set box [[$inst findITerm $name] getBBox]
      set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
  }
  place_north_group $pins [expr {$sum / 6.0}]
}

set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
for {set chain 0} {$chain < 7} {incr chain} {
  set bit [expr {24 + $chain}]
  place_north_group [list scan_in\[$bit\] scan_out\[$bit\]] [expr {$core_left + ($chain + 0.5) * $core_width / 7.0}]
}
place_north_group [list scan_en test_mode] [expr {$centre_x + 2.0}]

# AHB
# The AHB-Lite slave and its fabric scan chain (bit 31) are on the west edge, next to the AHB registers
# at the west end of the top region, with clk_fab in the middle of the group. They stay above the row,
# since lane 0 is flush with the west core edge.
set side_pitch 0.48
set ahb_inputs [concat ahb_hsel ahb_hwrite ahb_hready [port_names ahb_htrans*] [port_names ahb_hsize*] \
  [port_names ahb_haddr*] [port_names ahb_hwdata*]]
set ahb_outputs [concat ahb_hreadyout ahb_hresp ahb_irq [port_names ahb_hrdata*]]
set ahb [concat scan_in\[31\] scan_out\[31\] $ahb_outputs clk_fab ahb_hresetn $ahb_inputs]
set end [expr {$core_top - 2.16}]
place_edge_pins $ahb west [expr {$end - [llength $ahb] * $side_pitch}] $end M4

# Every port must now be placed.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left unplaced: $unplaced"
}

write_db $::env(TOP_OUT)
