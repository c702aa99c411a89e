# Threshold-voltage recovery on a routed level, for smc_lane and smc_top alike.
# Each round steps the cells whose paths keep setup slack one threshold voltage up, SLVT to LVT and LVT to
# RVT. Twins have the same footprint, pins and wires, so no cell moves and no wire changes. Clock cells are
# never swapped, so insertion delay and skew stay as they were. Hold is not timed here: a slower data cell
# helps hold, but an RVT flop needs more hold time at its inputs, so the level's sign-off run judges hold.

# The kit's Liberty files of one threshold voltage at one corner (SS, TT or FF), the same releases that
# sign-off reads: the kit also ships a later SIMPLE library for RVT at FF, which is left out.
proc vt_liberty_files {vt tag} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend files $dir/asap7sc7p5t_${part}_${vt}_${tag}_nldm_$release
  }
  return $files
}

# Instances of the clock network: buffers, inverters and clock gates reached from the clock ports before
# any register
proc vt_clock_cells {clock_ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $cells [$inst getName]] || ![regexp {^(BUF|INV|ICG|CKINV)} $master]} {
          continue
        }
        dict set cells [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Instances between the ports and the first register on each side, the boundary registers included. Their
# delays are the level's port timing and hand-off arcs, which the level above has been built against. The
# ports given as static (the scan enable and test mode, held by case analysis in each mode) reach every
# register, so their trees are left out.
proc vt_boundary_cells {static_ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $static_ports} {
      continue
    }
    set direction [$bterm getIoType]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
          }
          set input_side [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
          set output_side [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
          if {!$input_side && !$output_side} {
            continue
          }
          dict set cells [$inst getName] 1
          if {[$master isSequential]} {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL"} {
              continue
            }
            if {($input_side && [$other isOutputSignal]) || ($output_side && [$other isInputSignal])} {
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
  }
  return $cells
}

# Instances on the paths of one path group, such as the Gray pointers' maximum delays, whose spread
# between bits is judged apart from their slack
proc vt_group_cells {group} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
                      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        dict set cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
      }
    }
  }
  return $cells
}

# Worst setup slack at the outputs of an instance (OpenSTA's), in ps, at the slow corner
proc vt_cell_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack of the level at the slow corner, in ps
proc vt_worst_setup {} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# Swap by falling slack: each round swaps the cells whose paths keep at least the round's slack, then
# undoes this round's swaps on every path that fell under the floor, until none does. Returns a dict of
# instance name to new master name.
proc vt_recover {excluded floor thresholds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $excluded [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match TAP* $master] || [string match FILL* $master] || [string match TIE* $master]} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t)_(L|SL)$} $master -> base]} {
      lappend candidates [list $cell $inst]
    }
  }
  puts "Vt recovery: [llength $candidates] candidate cells, floor $floor ps"

  set swapped [dict create]
  foreach threshold $thresholds {
    # Each cell steps one threshold voltage up: SLVT to LVT, LVT to RVT
    # Slacks are read before any swap, since each swap makes the next read update the timing
    set round {}
    foreach candidate $candidates {
      lassign $candidate cell inst
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_(L|SL)$} $master -> base flavor]} {
        continue
      }
      if {[vt_cell_slack $cell] < $threshold} {
        continue
      }
      set twin [$db findMaster ${base}_[dict get {SL L L R} $flavor]]
      if {$twin ne "NULL"} {
        lappend round [list $inst [$inst getMaster] $twin]
      }
    }
    foreach swap $round {
      [lindex $swap 0] swapMaster [lindex $swap 2]
    }

    # Undo swaps on the paths that fell under the floor
    set undone 0
    set round_names [dict create]
    foreach pair $round {
      dict set round_names [[lindex $pair 0] getName] [lindex $pair 1]
    }
    while {1} {
      set ends [find_timing_paths -path_delay max -scenes slow -slack_max $floor -group_path_count 10000 \
                  -endpoint_path_count 1]
      if {![llength $ends]} {
        break
      }
      set reverted 0
      foreach path_end $ends {
        foreach point [get_property $path_end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} {
            continue
          }
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set name [$inst getName]
          if {[dict exists $round_names $name]} {
            $inst swapMaster [dict get $round_names $name]
            dict unset round_names $name
            incr reverted
          }
        }
      }
      incr undone $reverted
      if {!$reverted} {
        break
      }
    }
    dict for {name old} $round_names {
      dict set swapped $name [[[$block findInst $name] getMaster] getName]
    }
    puts [format "Vt recovery at %6.1f ps: %5d swapped, %5d undone, worst setup %7.1f ps" $threshold \
      [dict size $round_names] $undone [vt_worst_setup]]
  }
  return $swapped
}
