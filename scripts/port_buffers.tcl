# PORT BUFFERS ACROSS THE HIERARCHY
# Every signal port of the top must meet a buffer at the top, or run only to lane pins that the lane
# itself buffers or registers at its boundary. The top's database gives the first; the lane's database
# gives, for each lane pin, the one cell that its net meets inside the lane.
set top_db $::env(PORT_TOP_DB)
set lane_db $::env(PORT_LANE_DB)
foreach file [list $top_db $lane_db] {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# The cell at a pin: an input's only load, or an output's driver. A buffer (the kit's hold buffers HB*
# among them), an inverter or a flop serves; a pin that meets no cell is unused and never switches.
proc boundary_cell {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return unused
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  set cells [expr {[llength $drivers] ? $drivers : [lmap iterm [$net getITerms] {$iterm getInst}]}]
  if {[llength $cells] != 1} {
    return ""
  }
  set master [[lindex $cells 0] getMaster]
  if {[regexp {^(BUF|HB[0-9]|INV|SDFH|DFF)} [$master getName]]} {
    return [$master getName]
  }
  return ""
}

# LANE PINS
set lane_database [odb::dbDatabase_create]
odb::read_db $lane_database $lane_db
set lane_block [[$lane_database getChip] getBlock]
set lane_pins {}
foreach bterm [$lane_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  dict set lane_pins [$bterm getName] [boundary_cell [$bterm getNet]]
}
# TOP PORTS
read_db $top_db
set block [ord::get_db_block]
set counts [dict create top 0 lane 0 constant 0]
set misses {}
set unbuffered_lane_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set lane_terms {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend lane_terms $iterm
    } else {
      lappend others $iterm
    }
  }
  # An unread input and an output tied to a constant never switch
  if {[llength $others] + [llength $lane_terms] == 0 ||
      ([llength $others] == 1 && [string match TIE* [[[[lindex $others 0] getInst] getMaster] getName]])} {
    dict incr counts constant
    continue
  }
  if {[llength $others] == 1 && [llength $lane_terms] == 0 &&
      [regexp {^(BUF|HB[0-9]|INV)} [[[[lindex $others 0] getInst] getMaster] getName]]} {
    dict incr counts top
    continue
  }
  if {[llength $others] == 0 && [llength $lane_terms] > 0} {
    set buffered 1
    foreach iterm $lane_terms {
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $lane_pins $pin] || [dict get $lane_pins $pin] eq ""} {
        set buffered 0
        dict set unbuffered_lane_pins $pin 1
      }
    }
    if {$buffered} {
      dict incr counts lane
      continue
    }
  }
  lappend misses $name
}
puts "port buffers: [dict get $counts top] ports buffered at the top, [dict get $counts lane] run only to lane pins that the lane buffers or registers, [dict get $counts constant] never switch"
if {[llength $misses] > 0} {
  if {[dict size $unbuffered_lane_pins] > 0} {
    puts "port buffers: lane pins with no buffer or register at the boundary: [lsort -dictionary [dict keys $unbuffered_lane_pins]]"
  }
  puts "port buffers: FAIL [llength $misses] ports meet the top's logic or an unbuffered lane pin with no buffer: [lrange $misses 0 9]"
  exit 1
}
puts "port buffers: pass"
exit 0
