source flow/smc_lane/corners.tcl
source flow/smc_lane/stage_common.tcl

# NEW REGISTER NAMES
# The edit stage named the new registers as the patched netlist does (u_tx_credit.hold_off[0]$...). The
# netlist reader keeps such a bracket escaped in a name, and the released registers carry it so; the SPEF
# writer and the timing tools then find the new names only in that form.
read_db $::env(ECO_EDIT_DB)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])[][]} $name]} {
    set escaped [regsub -all {\\?([][])} $name {\\\1}]
    puts "renamed $name -> $escaped"
    $inst rename $escaped
    incr renamed
  }
}
puts "Registers renamed: $renamed"

write_db $build_dir/5_route.odb
