# The outline, rows and pins of a final top, as a DEF for a later release's [frozen] check.
# PINS_DB: the final database; PINS_DEF: the DEF to write
read_db $::env(PINS_DB)
set full [file rootname $::env(PINS_DEF)].full.def
write_def $full

# Only the header, die area, rows, pins and the lanes and SRAMs are kept: no standard cell, net, via or wire
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName]
  }
}
set in [open $full]
set out [open $::env(PINS_DEF) w]
puts $out "# Written by flow/power/pins_def.tcl from [file tail $::env(PINS_DB)]"
set skip 0
set component ""
foreach line [split [read $in] "\n"] {
  if {[regexp {^COMPONENTS } $line]} {
    puts $out "COMPONENTS [llength $blocks] ;"
    set component keep
    continue
  }
  if {$component ne ""} {
    if {$line eq "END COMPONENTS"} {
      puts $out $line
      set component ""
    } elseif {[regexp {^\s*- (\S+) } $line -> name]} {
      set component [expr {$name in $blocks ? "keep" : "drop"}]
    }
    if {$component eq "keep" && $line ne "END COMPONENTS"} {
      puts $out $line
    }
    continue
  }
  if {[regexp {^(VIAS|NETS|SPECIALNETS|BLOCKAGES|NONDEFAULTRULES|GROUPS|REGIONS|FILLS) } $line]} {
    set skip 1
  }
  if {!$skip && ![regexp {^(TRACKS|GCELLGRID) } $line]} {
    puts $out $line
  }
  if {$skip && [regexp {^END (VIAS|COMPONENTS|NETS|SPECIALNETS|BLOCKAGES|NONDEFAULTRULES|GROUPS|REGIONS|FILLS)$} $line]} {
    set skip 0
  }
}
close $in
close $out
file delete $full
