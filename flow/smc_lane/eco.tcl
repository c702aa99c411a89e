source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

# RVT SWAPS
# The flops that flow/smc_lane/eco_find.tcl listed become their RVT twins on the routed database as the
# router left it. Same footprint and pins, so no cell moves and no wire changes.
read_db $build_dir/5_route.odb
read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
source flow/smc_lane/rvt_flops.tcl
apply_design_settings

set block [ord::get_db_block]
set swaps [open $build_dir/reports/5_3_eco_swaps.txt]
set count 0
foreach line [split [read $swaps] "\n"] {
  if {$line eq ""} {
    continue
  }
  # The names keep the database's escapes, so the line is split at spaces rather than read as a list
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "ECO: no instance $name or master $master_name"
  }
  $inst swapMaster $twin
  incr count
}
close $swaps
puts "Flops swapped to RVT: $count"

write_db $build_dir/5_3_eco.odb
