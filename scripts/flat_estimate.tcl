set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBERTY
# The slow corner's cells, and the views of the level's macros and partitions
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(FLAT_VIEWS) {
  read_liberty $lib
}

# NETLIST AND PARASITICS
# Parasitics are estimated from placement until the level is routed. ASAP7 has one set of layer
# resistances and capacitances, so the one file serves both corners.
read_db $::env(FLAT_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)
