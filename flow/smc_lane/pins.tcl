source flow/common/settings.tcl
source flow/common/netlist_query.tcl
source flow/common/pins.tcl

set build_dir build/smc_lane
read_db $build_dir/2_floorplan.odb
apply_design_settings

# SOUTH EDGE: SERDES
# RX on the west half and TX on the east half, data in bit order from the west, each clock and reset in the
# middle of its bus so that the clock root sits central to the port flops.
set rx_pins [concat [lrange [bus_bits rx_data 64] 0 31] rx_clk rx_rst_n [lrange [bus_bits rx_data 64] 32 63]]
set tx_pins [concat [lrange [bus_bits tx_data 64] 0 31] tx_clk tx_rst_n [lrange [bus_bits tx_data 64] 32 63]]
place_edge_pins $rx_pins south 0.5 19.75 M5
place_edge_pins $tx_pins south 20.75 40.0 M5

# NORTH EDGE: CORE
# The receive word interface on the west half above the RX path, the transmit word interface on the east half
# above the TX path, and clock, reset, status and scan between them.
set north_pins [concat \
  [bus_bits rxq_data 64] rxq_valid rxq_marker [bus_bits rxq_level 5] rxq_pop rxq_realign \
  ln_rx_locked ln_crc_error ln_rx_overflow rst_core_n scan_en test_mode [bus_bits scan_in 3] \
  clk_core \
  [bus_bits scan_out 3] [bus_bits txq_credit 4] txq_valid txq_token [bus_bits txq_data 64]]
place_edge_pins $north_pins north 0.5 40.0 M5

write_db $build_dir/2_5_pins.odb
