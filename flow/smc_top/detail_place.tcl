source flow/smc_top/load_timing.tcl

# PORT BUFFERS
# Every port that meets the top's own logic gets a buffer beside its pin. A port that runs straight to lane
# pins gets none: the lane buffers it at its own boundary, and the SerDes ports stand under the lanes, where
# no row is free, so their buffers landed in the channels and on the rows above, and the wires back to the
# pins overflowed global routing over the lanes by 15,647. Those nets are kept from buffer_ports by
# dont_touch while it runs. scan_en and test_mode are held by case analysis in the functional SDC, which
# buffer_ports skips, so they are freed first.
# The lanes' scan ports are the exception: their pins stand on the north die edge, and their wires cross the
# top's rows to the lanes' north edges. They are buffered like the rest. With none, scan_in[12] into lane
# 4's first core-chain flop kept +1.9 ps of hold at FF at the top after routing and missed by 2.3 ps in flat
# timing; the buffer's own delay takes that path to over 20 ps.
set lane_only_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match {scan_*} [$bterm getName]]} {
    continue
  }
  set top_logic 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set top_logic 1
    }
  }
  if {!$top_logic} {
    lappend lane_only_nets [$net getName]
  }
}
puts "Ports that run straight to lane pins: [llength $lane_only_nets]"
set_dont_touch [get_nets $lane_only_nets]
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
unset_dont_touch [get_nets $lane_only_nets]
report_design_area

# ELECTRICAL REPAIR
# Slew, capacitance and fanout limits, and buffers on long wires, with wires estimated from placement.
# Setup repair waits for the clock tree. The scan enable reaches every flop and needs its tree. A net is
# split above 24 loads: one buffer that drove 62 gates over a long wire broke the slew limit after routing.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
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
