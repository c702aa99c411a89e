# Cells on a path, counted by their outputs, leaving out the launching register
proc logic_depth {path_end} {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

proc report_setup_summary {report_file worst_count} {
  set out [open $report_file w]
  puts $out "SETUP BY PATH GROUP (ps)"
  set worst {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    # Path ends live until the next search, so each group is summed and described at once
    set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      continue
    }
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts $out [format "%-14s endpoints %6d  WNS %8.1f  TNS %10.1f" $group [llength $ends] \
      [get_property [lindex $ends 0] slack] $total]
    lappend worst $group
    foreach end [lrange $ends 0 [expr {$worst_count - 1}]] {
      lappend worst [format "  %8.1f %3d  %s  ->  %s" [get_property $end slack] [logic_depth $end] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }

  puts $out "\nWORST PATHS (slack ps, logic depth, startpoint, endpoint)"
  puts $out [join $worst "\n"]
  close $out
}

proc report_cell_summary {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set out [open $report_file w]
  puts $out [format "cells %d (taps left out)" $cells]
  puts $out [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $out [format "cell_area_um2 %.1f (taps included)" $area]
  puts $out [format "core_area_um2 %.1f" $core_area]
  puts $out [format "utilization %.1f%%" [expr {100.0 * $area / $core_area}]]
  close $out
}

# Worst slack, total negative slack and failing endpoints of the paths that each clock captures, as a list of
# {group worst total failing}, in ps. Paths under a set_max_delay (the crossings) and clock-gating checks
# are counted apart. With scene empty, every corner loaded counts.
proc slack_by_clock {delay {scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set figures [dict create]
  foreach path_end [find_timing_paths {*}$scenes -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      set group "max_delay"
    } elseif {[$path_end is_gated_clock]} {
      set group "gated_clock"
    } else {
      set group [get_name [$path_end target_clk]]
    }
    set slack [get_property $path_end slack]
    if {![dict exists $figures $group]} {
      dict set figures $group [list $slack 0.0 0]
    }
    lassign [dict get $figures $group] worst total failing
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set figures $group [list [expr {min($worst, $slack)}] $total $failing]
  }
  set rows {}
  foreach group [lsort [dict keys $figures]] {
    lappend rows [list $group {*}[dict get $figures $group]]
  }
  return $rows
}
