source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl
source flow/common/netlist_query.tcl

read_db $build_dir/5_route.odb
apply_design_settings

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_input.spef
read_spef -corner slow $build_dir/5_3_eco_input.spef
read_spef -corner fast $build_dir/5_3_eco_input.spef
set ::clock_tree_built 1
read_sdc constraints/smc_lane.func.sdc
report_stage $build_dir/reports/5_3_eco_input.txt

# SHIFT-MODE HOLD AT THE RX PINS
# In the shift mode the tester drives rx_data with no delay after the mean clock arrival, where the
# functional mode has 832 ps after the clock at the pin. Only the hold of those 64 inputs differs between
# the modes, so their shift-mode minimum is added here and repaired with the rest.
set_input_delay -min 0 {*}[at_mean_arrival rx_clk] [get_ports rx_data*]

# REPAIR ON THE ROUTED LANE
# Only the new and resized cells move: every other cell is locked through the legalization.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
global_route -start_incremental

# Scan outputs get a buffer at the port like the other outputs, where the chain's last flop drives them.
# They are made in the database, since insert_buffer stops on this build with a crash in naming the
# instance. The old net's wire is removed, so that its new pin is routed.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bit {0 1 2} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set chain_net [$port getNet]
  if {![is_flop [net_driver $chain_net]]} {
    continue
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  if {[$chain_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$chain_net getWire]
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
  set port_net [odb::dbNet_create $block scan_out_port_$bit]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - 2000}]
  $buffer setPlacementStatus PLACED
}
repair_setup_and_hold 0

detailed_placement
global_route -end_incremental
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
global_connect

detailed_route \
  -output_drc $build_dir/reports/5_3_eco_drc.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "the lane has unrouted nets after the repair"
}

write_db $build_dir/5_3_eco.odb
