# Slack ECO on the routed release 1.5 top, after release 1.2's clock and hold ECO.
# The top's sign-off run on that top found one setup miss at SS (-17.3 ps, an allocate-match register into
# the frame builder) and one hold miss at FF (-2.7 ps, a scan connection from a CRC register that is RVT
# already, with no cell between the two flops); the ECO's own timing, with the same SDC, parasitics and
# derates, read the same figures. Cells swap to twins of another threshold voltage, which have the same
# footprint and pins, so no cell moves and no wire changes, and the final stage's parasitics still hold.
# TOP_IN: the routed database (its SPEF beside it); TOP_OUT: the database to write; TOP_REPORTS: reports
source flow/smc_top/load_corners.tcl
source flow/smc_top/clock_arrival.tcl
source flow/power/vt_recovery.tcl
set reports $::env(TOP_REPORTS)
set in_stem [file rootname $::env(TOP_IN)]
set stem [file rootname $::env(TOP_OUT)]
file mkdir $reports
foreach {corner tag} {slow SS fast FF} {
  foreach lib [vt_liberty_files RVT $tag] {
    read_liberty -corner $corner $lib
  }
}
read_spef -corner slow $in_stem.spef
read_spef -corner fast $in_stem.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set edits [open $reports/6_7_slack_edits.txt w]
puts $edits "# Cells swapped by flow/adopt/slack_eco.tcl"

# Whether an instance is a flop, a latch or a clock gate, or a cell of the clock tree
proc not_data {inst} {
  return [expr {[[$inst getMaster] isSequential] || [regexp {^(clk|clkbuf|clkload|cts)} [$inst getName]]}]
}

proc swap_to {inst suffix} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(L|SL|R)$} $master -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_$suffix]
  if {$twin eq "NULL" || [$twin getName] eq $master} {
    return ""
  }
  $inst swapMaster $twin
  return "$master to [$twin getName]"
}

# SETUP
# Every combinational cell on a path with less than the margin at SS becomes its SLVT twin: never a flop, a
# clock cell, an SRAM or a lane. Rounds run until no path below the margin has a cell left to swap.
set setup_margin 3.0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[not_data $inst]} {
        continue
      }
      set done [swap_to $inst SL]
      if {$done ne ""} {
        puts $edits "setup round $round: [$inst getName] $done"
        incr count
      }
    }
  }
  puts "setup round $round: $count cells to SLVT"
  if {!$count} {
    break
  }
}

# HOLD
# A path below the margin at FF: its combinational L and SL cells become RVT twins; a path with none (a flop
# straight into a scan input) delays its launch instead: the first clock trim buffer that is not RVT yet,
# going up the chain of trim buffers that feeds only the launching flop, becomes its RVT twin.
set hold_margin 1.0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    set found 0
    set start_inst ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin is_clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isSequential]} {
        if {$start_inst eq ""} {
          set start_inst $cell
        }
        continue
      }
      if {[not_data $inst]} {
        continue
      }
      if {[regexp {_(L|SL)$} [[$inst getMaster] getName]]} {
        set done [swap_to $inst R]
        if {$done ne ""} {
          puts $edits "hold round $round: [$inst getName] $done"
          incr count
          set found 1
        }
      }
    }
    if {$found || $start_inst eq ""} {
      continue
    }
    # Up the chain of trim buffers that feed only this flop, to the first that is not RVT yet
    set pin [get_pins -of_objects $start_inst -filter "is_clock == 1"]
    while {1} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver] || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        break
      }
      set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![string match clk_core_trim* [$driver_inst getName]]} {
        break
      }
      set done [swap_to $driver_inst R]
      if {$done ne ""} {
        puts $edits "hold round $round: [$driver_inst getName] (clock trim of [get_full_name $start_inst]) $done"
        incr count
        break
      }
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
  puts "hold round $round: $count cells to RVT"
  if {!$count} {
    break
  }
}
close $edits
puts [exec cat $reports/6_7_slack_edits.txt]

report_stage_timing $reports/6_7_slack_timing.txt
puts [exec cat $reports/6_7_slack_timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_7_slack_electrical.txt

# FINAL DATABASE, DEF AND NETLIST
write_db $::env(TOP_OUT)
write_def $stem.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_SL} $stem.v
