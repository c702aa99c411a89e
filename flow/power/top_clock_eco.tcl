# Clock and slew ECO on the routed release 1.2 top, before its hold ECO.
# Clock cells that feed only late sinks of clk_core become their SLVT twins, and so does the driver of any
# net whose slew is over the limit. Twins have the same footprint and pins, so no cell moves and no wire
# changes, and the final stage's parasitics still hold.
# TOP_IN: the routed database (its SPEF beside it); TOP_OUT: the database to write
source flow/smc_top/load_corners.tcl
source flow/power/vt_recovery.tcl
set in_stem [file rootname $::env(TOP_IN)]
set stem [file rootname $::env(TOP_OUT)]
foreach {corner tag} {slow SS fast FF} {
  foreach lib [vt_liberty_files RVT $tag] {
    read_liberty -corner $corner $lib
  }
}
read_spef -corner slow $in_stem.spef
read_spef -corner fast $in_stem.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# LATE SINKS
# The lanes' registers arrive from about 367 ps at the slow corner (flat timing of release 1.1); the core
# skew limit is 100 ps, so the top's sinks should arrive by the target below.
set target 455.0
proc sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# The clock cells above each sink, from the sink's own driver up to the clock port
proc clock_path_cells {pin} {
  set cells {}
  set net [get_nets -of_objects [get_pins $pin]]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set input [get_pins -of_objects $cell -filter "direction == input && lib_pin_name =~ *CLK*"]
    if {![llength $input]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    set net [get_nets -of_objects [lindex $input 0]]
  }
  return $cells
}

# A clock cell is swapped when a sink below it is late and none arrives before the floor, so that no sink
# comes near the lanes' earliest registers
set floor 425.0
set block [ord::get_db_block]
set arrivals [sink_arrivals]
set early_cells [dict create]
set late_cells [dict create]
dict for {pin arrival} $arrivals {
  foreach cell [clock_path_cells $pin] {
    if {$arrival < $floor} {
      dict set early_cells $cell 1
    } elseif {$arrival >= $target} {
      dict set late_cells $cell 1
    }
  }
}
set swaps 0
dict for {cell flag} $late_cells {
  if {[dict exists $early_cells $cell]} {
    continue
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
  puts "clock cell $cell to ${base}_SL"
  incr swaps
}
set latest [tcl::mathfunc::max {*}[dict values [sink_arrivals]]]
puts [format "Clock ECO: %d clock cells to SLVT; latest clk_core sink %.1f ps at the slow corner (target %.1f)" \
  $swaps $latest $target]

# SLEW
# A driver whose output transition at the slow corner comes within 10 ps of the 320 ps limit becomes its
# SLVT twin, whose output transition is shorter
set slew_limit 310.0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[regexp {^(.*_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
    puts [format "slew: %s %.1f ps, %s to %s_SL" [get_full_name $pin] $slew [$inst getName] $base]
  }
}
report_check_types -max_slew -violators

write_db $::env(TOP_OUT)
file copy -force $in_stem.spef $stem.spef
file copy -force $in_stem.lef $stem.lef
