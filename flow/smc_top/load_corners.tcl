set platform_dir $::env(FLOW_HOME)/platforms/asap7

# CORNERS
# From the clock tree on, setup is repaired at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one
# (FF). The SRAMs have one view, which serves both corners under the SDC's 10% derate.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
set lane_libs [dict create slow $::env(LANE_LIB_SLOW) fast $::env(LANE_LIB_FAST)]
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner [dict get $lane_libs $corner]
  foreach lib $::env(TOP_MACRO_SLOW_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(TOP_IN)

# CELLS AND WIRES
# The same cells are barred as in placement. Clock wires are estimated on M5, where the tree is routed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
