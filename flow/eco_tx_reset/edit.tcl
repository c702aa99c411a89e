source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

set release_db $::env(ECO_RELEASE_DB)
set cones $::env(ECO_CONES)
set report [open $build_dir/reports/5_3_eco_edit.txt w]

read_db $release_db
apply_design_settings
set block [ord::get_db_block]
remove_fillers

# The adjustment of the lane's routing stage (flow/smc_lane/route.tcl). Its pin access step is left out: run
# before the edits, it made the router crash on the new cells.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# RELEASED DESIGN
# Registers by their name without the suffix of synthesis, and the nets that the edits touch
proc register_name {name} {
  return [lindex [split [string map {\\ {}} $name] \$] 0]
}

set registers [dict create]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}
set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# A port's net, or the net after its input buffer where the port has one
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffered [[[$load getInst] findITerm Y] getNet]
      if {$buffered ne "NULL"} {
        return $buffered
      }
    }
  }
  return $net
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the released design"
  }
  return [dict get $::registers $name]
}

# CONES FROM THE PATCHED NETLIST
source $cones

set nets [dict create]
foreach entry $eco_boundary {
  lassign $entry net_name kind reference pin
  if {$kind eq "port"} {
    set net [port_net $reference]
  } else {
    set net [[[register_inst $reference] findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "boundary signal $net_name ($kind $reference $pin) has no net"
  }
  dict set nets $net_name $net
}

proc eco_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::nets $name]
}

# New cells. Flip-flops without an asynchronous reset become their scan twin, as the scan swap makes them.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}
set new_scan_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name kind pins
  set master [[ord::get_db] findMaster $master_name]
  if {$kind eq "register" && $master_name eq "DFFHQNx1_ASAP7_75t_L"} {
    set master $scan_master
  }
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
  if {[$master getName] eq [$scan_master getName]} {
    lappend new_scan_flops $inst
  }
}

# Released registers whose next state changes: the old cone is cut off at their pins
set cut_nets {}
foreach entry $eco_targets {
  lassign $entry name pin net_name
  set iterm [[register_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend cut_nets $old
  touch $old
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
  puts $report "changed $name/$pin: [$old getName] -> $net_name"
}

# CLOCK AND SCAN
# New flops hang on the clock leaf of the first changed register, and the new scan flops go into its scan
# chain right after it.
set anchor [register_inst [lindex [lindex $eco_targets 0] 0]]
set clock_net [[$anchor findITerm CLK] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    $clock_pin connect $clock_net
    touch $clock_net
  }
}
set chain_net [[$anchor findITerm QN] getNet]
set next_si {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend next_si $iterm
  }
}
if {[llength $next_si] != 1} {
  error "the scan chain after [$anchor getName] is not one SI pin"
}
set next_si [lindex $next_si 0]
set previous $chain_net
foreach inst $new_scan_flops {
  [$inst findITerm SE] connect $scan_enable
  touch $scan_enable
  [$inst findITerm SI] connect $previous
  touch $previous
  set previous [[$inst findITerm QN] getNet]
}
$next_si disconnect
$next_si connect $previous
touch $previous
puts $report "scan: [llength $new_scan_flops] flops after [$anchor getName], before [[$next_si getInst] getName]"

# SWEEP
# Cells of the old cones that now drive nothing, back to the registers and ports
set removed {}
set pending $cut_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  if {[regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach line $removed {
  puts $report "removed $line"
}

# PLACEMENT
# Each new cell starts at the mean place of the released cells on its nets, then the legalizer moves only
# the new cells: every released cell is locked meanwhile.
proc mean_place {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed $released
set unplaced $new_cells
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set place [mean_place $inst $placed]
    if {![llength $place]} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $left] == [llength $unplaced]} {
    error "[llength $left] new cells touch no placed cell"
  }
  set unplaced $left
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose
global_connect

set micron [$block getDbUnitsPerMicron]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# ROUTING
# The nets whose pins changed are routed again by the incremental global route
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "pins changed $name"
}
puts $report [format "summary: %d cells added, %d removed, %d nets with changed pins" [llength $new_cells] \
  [llength $removed] [dict size $touched_nets]]
close $report

global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt

# Detailed routing around the released wires took 18 minutes a pass and left 405 violations after the
# first. So the wires of every signal net are removed, and the router follows this session's global routes,
# in which only the touched nets were routed again after the edits: 65 minutes to no violation, against 79
# for the release's own detailed routing of the lane.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route \
  -output_drc $build_dir/reports/5_3_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

if {![design_is_routed]} {
  error "the lane has unrouted nets after the ECO"
}
check_antennas -report_file $build_dir/reports/5_3_eco_antennas.txt

write_db $build_dir/5_route.odb
