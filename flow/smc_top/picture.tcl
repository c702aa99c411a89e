source flow/common/layout_image.tcl
read_db $::env(TOP_IN)

# LAYOUT PICTURE
# Flops coloured by their clock, other cells grey, taps dark, lanes and SRAMs purple, pins red.
write_layout_image [expr {[info exists ::env(TOP_PICTURE)] ? $::env(TOP_PICTURE) : "$::env(TOP_REPORTS)/3_place.png"}] 800
