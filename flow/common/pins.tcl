# Pins in the order given, spread evenly over an interval of one edge. Each pin stands on a track of its
# layer, clear of the supply straps that the power grid has drawn on that layer. South and north edges take
# a vertical layer, west and east a horizontal one.
proc place_edge_pins {pin_names edge start end layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  set clearance [expr {[$tech_layer getSpacing] + $width / 2}]
  set depth [expr {8 * $width}]
  set die [$block getDieArea]
  set along_x [expr {$edge in {south north}}]

  # Tracks of the layer across the interval
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]

  # Supply straps on the layer, as intervals across the edge
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        if {$along_x} {
          lappend straps [list [$box xMin] [$box xMax]]
        } else {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $start * $dbu || $track > $end * $dbu} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$track > [lindex $strap 0] - $clearance && $track < [lindex $strap 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  set count [llength $pin_names]
  if {[llength $free] < $count} {
    error "$edge edge from $start to $end um has [llength $free] free $layer tracks for $count pins"
  }

  # Pins spread evenly over the free tracks, in the order given
  set index 0
  foreach name $pin_names {
    set track [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      south { set location [list $position [expr {double([$die yMin] + $depth / 2) / $dbu}]] }
      north { set location [list $position [expr {double([$die yMax] - $depth / 2) / $dbu}]] }
      west { set location [list [expr {double([$die xMin] + $depth / 2) / $dbu}] $position] }
      east { set location [list [expr {double([$die xMax] - $depth / 2) / $dbu}] $position] }
    }
    set size [expr {$along_x ? [list [expr {double($width) / $dbu}] [expr {double($depth) / $dbu}]] \
                             : [list [expr {double($depth) / $dbu}] [expr {double($width) / $dbu}]]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
