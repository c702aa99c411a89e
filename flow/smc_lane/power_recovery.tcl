source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl
source flow/power/vt_recovery.tcl

# RELEASED LANE
# The routed and filled lane of the release before, with its own extracted parasitics. Swaps change no wire,
# so that SPEF still holds.
set in_stem [file rootname $::env(POWER_IN)]
read_db $::env(POWER_IN)
read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach {corner_name tag} {slow SS fast FF} {
  foreach lib [vt_liberty_files RVT $tag] {
    read_liberty -corner $corner_name $lib
  }
}
apply_design_settings
read_spef -corner slow $in_stem.spef
read_spef -corner fast $in_stem.spef
set ::clock_tree_built 1
read_sdc constraints/smc_lane.func.sdc
file mkdir $build_dir/reports
report_stage $build_dir/reports/6_0_before.txt

# THRESHOLD VOLTAGE BY SLACK
# The clock trees, the port cones and the Gray pointers' paths keep their cells, so the lane's insertion
# delay, its hand-off arcs and the pointers' bit spread stay as the top was built against. Setup keeps the floor at the slow corner with the sign-off's
# derates and uncertainty.
set excluded [dict merge [vt_clock_cells {clk_core rx_clk tx_clk}] [vt_boundary_cells {scan_en test_mode}] \
  [vt_group_cells {path delay}]]
puts "Vt recovery: [dict size $excluded] clock and boundary cells kept"
set swaps [vt_recover $excluded $::env(POWER_SETUP_FLOOR) {400 250 160 110 80 60}]

set out [open $build_dir/reports/6_0_vt_swaps.txt w]
dict for {name master} $swaps {
  puts $out "$name $master"
}
close $out
puts "Vt recovery: [dict size $swaps] cells swapped"

# FINAL DATABASE, DEF AND NETLIST
# The fillers stay; each threshold voltage's filler continues the implant of its neighbour as before.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_cells] $build_dir/6_final.v
file copy -force $in_stem.spef $build_dir/6_final.spef
file copy -force $in_stem.lef $build_dir/6_final.lef

report_stage $build_dir/reports/6_final.txt
