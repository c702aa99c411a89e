source flow/common/settings.tcl

set build_dir build/smc_lane
read_db $build_dir/3_3_scan_stitch.odb
apply_design_settings
read_sdc constraints/smc_lane.func.sdc
estimate_parasitics -placement

# PORT BUFFERS
# Every input gets a buffer at its pin, so that the top drives one known load and the repair below can build
# a tree behind an input of high fanout. The buffering skips inputs under case analysis, so scan_en and
# test_mode are freed first; they are constant in both modes and never timed.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs

# ELECTRICAL REPAIR
# Slew, capacitance and fanout limits, with buffers on long wires. Setup repair waits for the clock tree.
repair_design

write_db $build_dir/3_4_repair.odb
