# Power of one level's instances at the typical corner on the workload's activity, split for the power
# table: every instance's power, which instances form the clock network, and each register's power with
# only its clock pin switching.
# POWER_DB, POWER_SPEF: the final database and its parasitics
# POWER_PORTS: port loads and drivers; POWER_ACTIVITY: the workload's activity, one Tcl file
# POWER_CLOCKS: the clock ports; POWER_MACRO_LIBS: Liberty of the level's macros, may be empty
# POWER_OUT: the table to write
# POWER_CORNER: SS, TT (the default, as sign-off's power) or FF
source flow/power/vt_recovery.tcl
set corner_tag [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
foreach vt {RVT LVT SLVT} {
  foreach lib [vt_liberty_files $vt $corner_tag] {
    read_liberty $lib
  }
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# INSTANCES
set clock_cells [vt_clock_cells $::env(POWER_CLOCKS)]
set scene [sta::cmd_scene]
set rows [dict create]
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  set kind logic
  if {[dict exists $clock_cells [$db_inst getName]]} {
    set kind [expr {[string match ICG* $cell] ? "clock_gate" : "clock_buffer"}]
  } elseif {[[$db_inst getMaster] isBlock]} {
    set kind macro
  } elseif {[[$db_inst getMaster] isSequential]} {
    set kind register
    lappend registers $inst
  }
  dict set rows $name [list $cell $kind {*}[sta::instance_power $inst $scene]]
}

# REGISTER CLOCK PINS
# Every register's other pins are held still; what stays is its clock pin's share
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    sta::set_power_pin_activity $pin 0 0
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    sta::set_power_pin_activity $pin 0 0
  }
}
set clock_pin [dict create]
foreach inst $registers {
  dict set clock_pin [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 3]
}

set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
dict for {name row} $rows {
  set pin_power [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0}]
  puts $out [join [list [string map {\\ {}} $name] {*}$row $pin_power] \t]
}
close $out
