source flow/common/settings.tcl

set build_dir build/smc_lane
read_db $build_dir/3_2_global_place.odb
apply_design_settings

# SCAN CHAINS
# One chain for each of the lane's clock domains
set scan_chains {
  {clk_core {scan_in[0]} {scan_out[0]}}
  {rx_clk {scan_in[1]} {scan_out[1]}}
  {tx_clk {scan_in[2]} {scan_out[2]}}
}
file mkdir $build_dir/reports
set scan_report $build_dir/reports/scan_chains.txt
source flow/common/scan_stitch.tcl

write_db $build_dir/3_3_scan_stitch.odb
