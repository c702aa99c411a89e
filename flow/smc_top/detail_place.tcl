source flow/smc_top/load_timing.tcl

# ELECTRICAL REPAIR
# Slew, capacitance and fanout limits, and buffers on long wires, with wires estimated from placement.
# Setup repair waits for the clock tree. The ports get no buffers: the SerDes ports join lane pins
# directly, and the packet-engine and AHB inputs each drive a register or a short tree that this repair
# builds. scan_en and test_mode are held by case analysis in the functional SDC, and the repair leaves
# constant nets alone, so they are freed first: the scan enable reaches every flop and needs its tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
report_design_area

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# SUPPLIES
# Buffers from the repair join the supply nets, and every placed cell must reach the grid.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)
