# Abstract, netlist and parasitics of one routed level, from its final database.
# HANDOFF_DB: the final database; HANDOFF_DIR: the hand-off folder of the level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]

# ABSTRACT
# Every layer that the level uses is blocked over the whole outline, so the level above routes nothing across it.
# write_abstract_lef blocks the extent of the level's shapes, which at the top stops 2.16 um short of the east
# edge of the die, so each obstruction is widened to the die.
write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set outline [lmap value [list 0 0 [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]] {
  expr {double($value) / $micron}
}]
set lef [open $out_dir/$name.lef]
set lines [split [read -nonewline $lef] "\n"]
close $lef
set in_obstructions 0
set widened {}
foreach line $lines {
  if {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$line eq "  END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "${indent}RECT  [join $outline { }] ;"
  }
  lappend widened $line
}
set lef [open $out_dir/$name.lef w]
puts $lef [join $widened "\n"]
close $lef

# NETLIST
# Taps and fillers have no function and no Liberty, so they stay out of the netlist
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical_only $master
  }
}
puts "Left out of the netlist: $physical_only"
write_verilog -remove_cells $physical_only $out_dir/$name.v

# PARASITICS
# The kit's extraction rules hold one model (DensityModel 0), so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$name.spef
