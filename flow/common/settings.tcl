# LEVEL OPTIONS
# Set before sourcing where the defaults don't serve: the top routes to M7 and has macros, whose Liberty
# files macro_libs gives by corner (slow, typical or fast)

if {![info exists corner]} {
  set corner slow
}
if {![info exists top_routing_layer]} {
  set top_routing_layer M6
}
if {![info exists macro_lefs]} {
  set macro_lefs {}
}
if {![info exists macro_libs]} {
  set macro_libs {}
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# LEF
# Read by the first stage only; later stages take them from the database
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  {*}$macro_lefs]

# LIBERTY
# LVT carries the flops and clock buffers, SLVT the fastest logic; RVT is not used
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
if {[dict exists $macro_libs $corner]} {
  foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
  }
}

# CELLS
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_pin TIELOx1_ASAP7_75t_L/L
set tie_high_pin TIEHIx1_ASAP7_75t_L/H

# Fractional-drive cells are hard to reach in detailed routing. Clock gates come only from the RTL, and
# DFFHQx4 has no scan twin. Scan flops stay usable, so that timing repair can size those of the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Settings that need a linked design: call after read_db or link_design
proc apply_design_settings {} {
  global dont_use_cells platform_dir top_routing_layer
  set_dont_use $dont_use_cells

  # Clock wires are estimated on M5, where the tree is routed, instead of the platform's average
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # Tracks exist once the floorplan is made
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  }
}
