# Hold ECO at scan inputs of the routed release 1.4 top, after release 1.2's clock and hold ECO.
# Flat timing at FF measures a scan port's budget from the mean clock arrival over the lanes' registers as
# well as the top's, and there the first register behind scan_in[29] misses hold by 2.1 ps, where the top's
# own sign-off run, which sees the lanes as blocks, finds +2.1 ps. The first buffer behind each listed port
# becomes the hold buffer of the same footprint. Its output pin is narrower, so the nets on both its pins
# are routed again, and the level is filled and extracted as in its final stage.
# TOP_IN: the routed database; TOP_OUT: the database to write; TOP_REPORTS: reports; TOP_LOG: this
# session's log; TOP_HOLD_PORTS: the ports
set reports $::env(TOP_REPORTS)
set stem [file rootname $::env(TOP_OUT)]
file mkdir $reports

# The cells' typical Liberty gives the units that the wire settings are read in
source flow/power/vt_recovery.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach lib [vt_liberty_files $vt TT] {
    read_liberty $lib
  }
}
read_db $::env(TOP_IN)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The fillers go and come back with the rest of the fill; the global router keeps the routed nets' guides,
# with the adjustments of the top's routing stage (flow/smc_top/route.tcl)
remove_fillers
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -start_incremental

# SWAPS
set hold_twins {
  BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
}
set edits [open $reports/6_5_port_hold_edits.txt w]
puts $edits "# Buffers behind scan ports swapped to hold buffers by flow/number/port_hold_eco.tcl"
set touched [dict create]
foreach port $::env(TOP_HOLD_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] cell pins, not one buffer"
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $hold_twins $master]} {
    error "$port drives [$inst getName], a $master, which has no hold twin here"
  }
  set twin [dict get $hold_twins $master]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  puts $edits "$port: [$inst getName] $master to $twin"
}
close $edits
puts [exec cat $reports/6_5_port_hold_edits.txt]

# ROUTING, FILL AND OUTPUTS
source flow/eco/route.tcl
route_and_write_top $touched $reports/6_5_port_hold $::env(TOP_LOG) "port hold ECO" $stem
