source flow/common/settings.tcl

set build_dir build/smc_lane
read_db $build_dir/2_3_tapcells.odb
apply_design_settings

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails follow the rows on M1 and M2. Vertical M5 straps every 5.4 um (20 rows of cell width) keep each rail
# within 2.7 um of a via stack. Horizontal M6 straps at the same pitch run the full width of the lane and are
# its supply pins, where the top's M7 straps land; the lane puts nothing above M6.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

write_db $build_dir/2_floorplan.odb
