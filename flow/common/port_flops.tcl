source flow/common/netlist_query.tcl

# The flops behind the ports, fixed in the rows along the south or north edge, each as close under its pin
# as the row allows. Neighbouring pins take turns over one row more than the widest flop needs, so that
# each row holds every n-th flop with room to step aside past the taps.
proc place_port_flops {port_names edge} {
  set block [ord::get_db_block]

  # Flops and their pins, ordered along the edge
  set entries {}
  set widest 0
  foreach name $port_names {
    set flop [port_flop $name]
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend entries [list $pin_x $flop]
    set widest [expr {max($widest, [[$flop getMaster] getWidth])}]
  }
  set entries [lsort -integer -index 0 $entries]
  set pitch [expr {([lindex $entries end 0] - [lindex $entries 0 0]) / max(1, [llength $entries] - 1)}]
  set row_count [expr {int(ceil(double($widest) / $pitch)) + 1}]

  # Rows nearest the edge
  set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
  if {$edge eq "north"} {
    set rows [lreverse $rows]
  }
  set rows [lmap entry [lrange $rows 0 [expr {$row_count - 1}]] { lindex $entry 1 }]

  # Cells already fixed in those rows
  foreach row $rows {
    set row_box [$row getBBox]
    set taken($row) {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend taken($row) [list [$box xMin] [$box xMax]]
      }
    }
  }

  set index 0
  foreach entry $entries {
    lassign $entry pin_x flop
    set row [lindex $rows [expr {$index % $row_count}]]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$flop getMaster] getWidth]

    # First free site at or after the one under the pin, else the nearest before it
    set x [expr {[$row_box xMin] + round(double($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
    set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
    set start $x
    while {[overlaps $taken($row) $x [expr {$x + $width}]]} {
      incr x $site
      if {$x + $width > [$row_box xMax]} {
        set x $start
        while {[overlaps $taken($row) $x [expr {$x + $width}]]} {
          incr x -$site
          if {$x < [$row_box xMin]} {
            error "no room in row [$row getName] for [$flop getName]"
          }
        }
        break
      }
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    # LOCKED is FIXED in DEF
    $flop setPlacementStatus LOCKED
    lappend taken($row) [list $x [expr {$x + $width}]]
    incr index
  }
  puts "Port flops: [llength $entries] placed in $row_count rows at the $edge edge"
}

# Whether an interval overlaps any of a list
proc overlaps {intervals low high} {
  foreach interval $intervals {
    if {$low < [lindex $interval 1] && $high > [lindex $interval 0]} {
      return 1
    }
  }
  return 0
}
