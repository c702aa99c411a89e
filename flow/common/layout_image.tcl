source flow/common/netlist_query.tcl

# Flops coloured by the clock port that drives them, other cells grey, taps dark, macros purple and signal
# pins red. The boxes go to a text file that layout_image.py draws with KLayout.
proc write_layout_image {png_file width_pixels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes_file [file rootname $png_file].boxes
  set boxes [open $boxes_file w]

  set die [$block getDieArea]
  puts $boxes [format "outline %.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    } elseif {[is_flop $inst]} {
      set kind [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }

  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      puts $boxes [format "pin %.3f %.3f %.3f %.3f" \
        [expr {double([$box xMin]) / $dbu - 0.1}] [expr {double([$box yMin]) / $dbu - 0.1}] \
        [expr {double([$box xMax]) / $dbu + 0.1}] [expr {double([$box yMax]) / $dbu + 0.1}]]
    }
  }
  close $boxes

  exec $::env(PYTHON_EXE) flow/common/layout_image.py $boxes_file $png_file $width_pixels
}
