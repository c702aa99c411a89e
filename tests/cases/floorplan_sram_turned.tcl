# The low replay macro turned to R0, so that its pins face the west instead of the frame builder
read_db $::env(CHECK_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *replay*low*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CHECK_OUT)
