source flow/common/settings.tcl
source flow/common/port_flops.tcl

set build_dir build/smc_lane
read_db $build_dir/2_5_pins.odb
apply_design_settings

# SERDES PORT FLOPS
# The RX input flops and the TX output flops are fixed in the south rows under their pins. The TX output
# must leave 832 ps before the next edge, which leaves about 410 ps for clock insertion, clock to output
# and the wire, and the RX input arrives 832 ps after the edge at the pin.
place_port_flops [bus_bits rx_data 64] south
place_port_flops [bus_bits tx_data 64] south

write_db $build_dir/3_1_port_flops.odb
