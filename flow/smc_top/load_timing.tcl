set top_routing_layer M7
set macro_libs [dict create slow [concat $::env(TOP_MACRO_SLOW_LIBS) $::env(LANE_LIB_SLOW)]]
source flow/common/settings.tcl
read_db $::env(TOP_IN)
apply_design_settings
read_sdc $::env(TOP_SDC)
