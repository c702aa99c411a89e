# tx_data[5] moved from the south edge to the north edge
read_db $::env(CHECK_IN)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {tx_data[5]} -layer M5 -location [list 30.0 [ord::dbu_to_microns [expr {[$die yMax] - 100}]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
write_db $::env(CHECK_OUT)
