source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

# RVT CELLS
# The ECO swaps flops to their RVT twins, which have the same footprint and pins and a slower clock to
# output, so no cell moves and no wire changes. This session only finds them: extraction drops the
# router's patches from the database, so the swaps are made on a fresh copy by flow/smc_lane/eco.tcl.
read_db $build_dir/5_route.odb
read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
source flow/smc_lane/rvt_flops.tcl

apply_design_settings

# PARASITICS OF THE ROUTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_input.spef
read_spef -corner slow $build_dir/5_3_eco_input.spef
read_spef -corner fast $build_dir/5_3_eco_input.spef
read_repair_constraints
report_stage $build_dir/reports/5_3_eco_input.txt

# HOLD ON SCAN CONNECTIONS
# A scan connection runs from one flop's QN straight to the next one's SI. Where its hold slack at the fast
# corner on the extracted wires is under the margin, the launching flop becomes its RVT twin.
set hold_margin 2.0
set swapped {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set end_pin [get_property $path_end endpoint]
  if {[get_property $end_pin lib_pin_name] ne "SI"} {
    continue
  }
  set points [get_property $path_end points]
  set launch_pin [get_property [lindex $points 0] pin]
  set launch [sta::sta_to_db_inst [get_cells -of_objects $launch_pin]]
  set master [[$launch getMaster] getName]
  if {![regexp {^(SDFH.*_ASAP7_75t)_(L|SL)$} $master -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_R]
  if {$twin eq "NULL"} {
    error "no RVT twin of $master"
  }
  puts [format "%8.2f ps  %s -> %s: %s to %s" [get_property $path_end slack] \
    [get_full_name $launch_pin] [get_full_name $end_pin] $master ${base}_R]
  lappend swapped [list $launch $twin]
}
set out [open $build_dir/reports/5_3_eco_swaps.txt w]
foreach pair $swapped {
  lassign $pair launch twin
  puts $out "[$launch getName] [$twin getName]"
}
close $out
puts "Flops to swap to RVT: [llength $swapped]"
