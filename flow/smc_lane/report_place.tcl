source flow/common/settings.tcl
source flow/common/reports.tcl
source flow/common/layout_image.tcl

set build_dir build/smc_lane
read_db $build_dir/3_place.odb
apply_design_settings
read_sdc constraints/smc_lane.func.sdc
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
# SS, 0.63 V, 100 C, with the SDC's 5% derates and uncertainty, ideal clocks and placement parasitics
set report_dir $build_dir/reports
file mkdir $report_dir
report_setup_summary $report_dir/3_place_setup.txt 10
foreach group {clk_core rx_clk tx_clk} {
  report_checks -path_delay max -path_group $group -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    >> $report_dir/3_place_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.txt
report_cell_summary $report_dir/3_place_cells.txt

# PICTURE
write_layout_image $build_dir/3_place.png 300
