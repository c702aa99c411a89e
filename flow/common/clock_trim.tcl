source flow/common/netlist_query.tcl

# The centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer centred at x, y (microns) that takes input_net and drives a new net of its own name
proc add_clock_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($x * $dbu) - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# The register clock pins that a clock net reaches through buffers and inverters, and through clock gates
# unless through_gates is 0
proc register_clock_pins {net {through_gates 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[passes_signal $inst] && ($through_gates || ![string match ICG* [[$inst getMaster] getName]])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[register_clock_pins [$output getNet] $through_gates]
        }
      }
    }
  }
  return $found
}

proc behind_clock_gate {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![passes_signal $driver]} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[passed_input $driver] getNet]
  }
  return 0
}

# LEAF TRIM
# The tree builder leaves its leaves tens of ps apart, and a clock gate's registers come one or two stages
# after ungated ones. Each ungated leaf buffer and each clock gate of the clock is a unit, as
# {instance input_pin output_net}.
proc trim_units {block clock} {
  set units {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match clkbuf_leaf* [$inst getName]]} {
      set input [$inst findITerm A]
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {[clock_root [$input getNet]] ne $clock || [behind_clock_gate [$input getNet]]} {
      continue
    }
    lappend units [list $inst $input $output]
  }
  return $units
}

# {register clock pin, ps} of one clock at one corner; the cells named in skip are no sinks
proc register_arrivals {clock corner {skip {}}} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip] $clock] {
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $arrivals
}

# A leaf buffer counts only the registers that it clocks itself, not those behind a clock gate on its net
proc unit_mean {arrivals output_net through_gates} {
  set total 0.0
  set count 0
  foreach pin [register_clock_pins $output_net $through_gates] {
    set name [get_full_name [get_pins $pin]]
    if {[dict exists $arrivals $name]} {
      set total [expr {$total + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# A chain of count delay buffers centred at x, y in front of an input pin. Their names take the first free
# numbers from number on after the prefix; returns the next number.
proc delay_pin {pin count x y buffer_cell prefix number} {
  set block [ord::get_db_block]
  for {set k 0} {$k < $count} {incr k} {
    while {[$block findInst ${prefix}$number] ne "NULL"} {
      incr number
    }
    set net [add_clock_buffer ${prefix}$number $buffer_cell $x $y [$pin getNet]]
    $pin disconnect
    $pin connect $net
    incr number
  }
  return $number
}

# Each unit of the clock whose registers arrive more than half a step early of target (ps, at the corner)
# gets as many delay buffers in front of it as the steps it is early by. Late units are left as they are:
# moving their inputs up the tree loads the upper nets and makes other leaves later. Returns the number of
# buffers added.
proc trim_leaves {clock target corner step_delay buffer_cell prefix {skip {}}} {
  set block [ord::get_db_block]
  set trim_count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals [register_arrivals $clock $corner $skip]
    set delayed 0
    foreach unit [trim_units $block $clock] {
      lassign $unit inst input output
      set mean [unit_mean $arrivals $output [string match ICG* [[$inst getMaster] getName]]]
      if {$mean eq ""} {
        continue
      }
      set offset [expr {$target - $mean}]
      if {$offset > $step_delay / 2} {
        lassign [inst_centre $inst] x y
        set count [expr {int(round($offset / $step_delay))}]
        set trim_count [delay_pin $input $count $x $y $buffer_cell $prefix $trim_count]
        incr delayed $count
      }
    }

    # A register that hangs on an upper net of the tree, with no leaf buffer or clock gate of its own, gets
    # its delay buffers in front of its own clock pin
    dict for {pin arrival} $arrivals {
      set offset [expr {$target - $arrival}]
      if {$offset <= $step_delay / 2} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      set clock_pin [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
      set driver [net_driver [$clock_pin getNet]]
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] ||
          [string match clkbuf_leaf* [$driver getName]] || [behind_clock_gate [$clock_pin getNet]]} {
        continue
      }
      lassign [inst_centre $inst] x y
      set count [expr {int(round($offset / $step_delay))}]
      set trim_count [delay_pin $clock_pin $count $x $y $buffer_cell $prefix $trim_count]
      incr delayed $count
    }
    estimate_parasitics -placement
    puts [format "Trim pass %d of %s to %.1f ps: %d delay buffers" $pass $clock $target $delayed]
    if {$delayed == 0} {
      break
    }
  }
  return $trim_count
}
