source flow/smc_top/load_corners.tcl
source flow/smc_top/clock_arrival.tcl
set reports $::env(TOP_REPORTS)
set in_stem [file rootname $::env(TOP_IN)]
set stem [file rootname $::env(TOP_OUT)]

# RVT CELLS
# The hold ECO swaps cells to their RVT twins: same footprint and pins, slower at both corners, so no cell
# moves and no wire changes, and the extracted parasitics of the final stage still hold.
read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach {corner tag} {slow SS fast FF} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_RVT_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
}
read_spef -corner slow $in_stem.spef
read_spef -corner fast $in_stem.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# HOLD BY THRESHOLD VOLTAGE
# Every cell on a data path that misses hold, or keeps less than the margin, at either corner becomes its
# RVT twin: the launching flop and the buffers and gates after it, never the capturing flop, a clock cell
# or a lane. Most such paths are scan connections and the scan inputs' first flops, whose slack the final
# wires moved by a few ps. A round runs until no path has a cell left to swap. A path that ends on a lane's
# pin keeps a wider margin: flat timing reads hold inside a lane a few ps worse than the top does through
# the lane's view (2.3 ps under zero against 1.9 over it on one scan input at FF).
set hold_margin 2.0
set lane_hold_margin 8.0
set block [ord::get_db_block]
set swapped_total 0
for {set round 1} {$round <= 4} {incr round} {
  set swaps [dict create]
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $lane_hold_margin \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set end_pin [get_property $path_end endpoint]
      set end_inst ""
      set to_lane 0
      if {![get_property $end_pin is_port]} {
        set end_cell [get_cells -of_objects $end_pin]
        set end_inst [get_full_name $end_cell]
        set to_lane [expr {[get_property $end_cell ref_name] eq "smc_lane"}]
      }
      if {[get_property $path_end slack] > $hold_margin && !$to_lane} {
        continue
      }
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq $end_inst} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)_(L|SL)$} $master -> base]} {
          continue
        }
        set twin [[ord::get_db] findMaster ${base}_R]
        if {$twin ne "NULL"} {
          dict set swaps [$inst getName] [list $inst $twin]
        }
      }
    }
  }
  if {![dict size $swaps]} {
    break
  }
  dict for {name pair} $swaps {
    lassign $pair inst twin
    $inst swapMaster $twin
  }
  set swapped_total [expr {$swapped_total + [dict size $swaps]}]
  puts "ECO round $round: [dict size $swaps] cells to RVT"
}
puts "ECO: $swapped_total cells to RVT"

report_stage_timing $reports/6_final_timing.txt
puts [exec cat $reports/6_final_timing.txt]
report_clock_arrival $reports/6_final_tree.txt [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smc_lane" u_lane*] { get_full_name $cell }]] \
  [lane_tree_slow]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt

# FINAL DATABASE, DEF AND NETLIST
write_db $::env(TOP_OUT)
write_def $stem.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_SL} $stem.v
