source flow/smc_top/load_timing.tcl
estimate_parasitics -placement

# STATIC IR DROP
# The platform gives M8 and M9 no resistance, which stops the analysis. They get the resistance per
# micron of a minimum-width wire from the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SRAM power is the specification's figure for each macro. A lane draws the figure that its own power
# run gives (LANE_POWER_MW). The top's cells draw what the timing tools compute from the SDC's clocks
# with every net toggling at 10% of its clock. Activity propagated from the inputs is not used, since
# through the CRC's XOR trees it counts each input's transitions again at every level of the tree.
set_power_activity -global -activity 0.1 -duty 0.5
foreach cell [get_cells -hier -filter "ref_name == fakeram7_64x256" *] {
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power 8.0e-3
}
foreach cell [get_cells -hier -filter "ref_name == fakeregfile_128x64" *] {
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power 3.0e-3
}
if {![info exists ::env(LANE_POWER_MW)] || $::env(LANE_POWER_MW) eq ""} {
  error "LANE_POWER_MW is not set: give the lane's power from its own power run"
}
foreach cell [get_cells -filter "ref_name == smc_lane" u_lane*] {
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $cell] getName] -power [expr {$::env(LANE_POWER_MW) * 1e-3}]
}

# The supply enters over the whole length of the M9 straps, which are the top's supply pins. The worst
# drop of each net, and where it is, comes from the voltage of every supply pin.
set supply 0.63
set report $::env(TOP_REPORTS)/3_place_ir.rpt
set channel [open $report w]
puts $channel "STATIC IR DROP, SLOW CORNER, SUPPLY $supply V, LANES AT $::env(LANE_POWER_MW) mW EACH"
foreach net {VDD VSS} {
  set voltages $::env(TOP_REPORTS)/3_place_ir_$net.csv
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  set worst 0.0
  set where ""
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance at $x $y"
    }
  }
  close $file
  puts $channel [format "%s worst drop %.2f mV (%.2f%%), %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $where]
}
close $channel
report_power >> $report
puts [exec cat $report]
