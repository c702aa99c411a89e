read_db $::env(TOP_IN)
set block [ord::get_db_block]

# TAP CELLS
# Every row segment starts and ends with a tap cell, which also serves as its end cap, and longer
# segments get one every 50 um, offset by 25 um in alternate rows.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 2.16 -halo_width_y 2.16

# The channels between lanes and the rows beside the macros are short. Each row segment must still hold
# a tap cell, or cells placed there would have no well tie.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    puts "row [$row getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] has no tap cell"
    incr untapped
  }
}
if {$untapped > 0} {
  error "$untapped rows have no tap cell"
}

write_db $::env(TOP_OUT)
