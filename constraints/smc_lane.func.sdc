# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name rx_clk -period 1279.872 [get_ports rx_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]

set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -setup 38.4 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the scan enable and the test mode are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SERDES PORTS
set_input_delay 832 -clock rx_clk [get_ports rx_data*]
set_output_delay -max 832 -clock tx_clk [get_ports tx_data*]
set_output_delay -min 0 -clock tx_clk [get_ports tx_data*]

# CORE PORTS
# The top meets these pins with registers in a strip just above the row, which get 40% of the cycle (500 ps)
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {rxq_pop rxq_realign txq_valid txq_token txq_data*}]
set core_outputs [get_ports {rxq_valid rxq_marker rxq_data* rxq_level* txq_credit* ln_*}]
set_input_delay -max 500 {*}$core_clock $core_inputs
set_input_delay -min 0 {*}$core_clock $core_inputs
set_output_delay -max 500 {*}$core_clock $core_outputs
set_output_delay -min 0 {*}$core_clock $core_outputs

# SCAN PORTS
# One chain per clock domain (bit 0 core, bit 1 RX, bit 2 TX), each port with 40% of its chain's period
set rx_clock [at_mean_arrival rx_clk]
set tx_clock [at_mean_arrival tx_clk]
set_input_delay -max 500 {*}$core_clock [get_ports {scan_in[0]}]
set_input_delay -min 0 {*}$core_clock [get_ports {scan_in[0]}]
set_input_delay -max 512 {*}$rx_clock [get_ports {scan_in[1]}]
set_input_delay -min 0 {*}$rx_clock [get_ports {scan_in[1]}]
set_input_delay -max 512 {*}$tx_clock [get_ports {scan_in[2]}]
set_input_delay -min 0 {*}$tx_clock [get_ports {scan_in[2]}]
set_output_delay -max 500 {*}$core_clock [get_ports {scan_out[0]}]
set_output_delay -min 0 {*}$core_clock [get_ports {scan_out[0]}]
set_output_delay -max 512 {*}$rx_clock [get_ports {scan_out[1]}]
set_output_delay -min 0 {*}$rx_clock [get_ports {scan_out[1]}]
set_output_delay -max 512 {*}$tx_clock [get_ports {scan_out[2]}]
set_output_delay -min 0 {*}$tx_clock [get_ports {scan_out[2]}]

# RESETS
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0 -clock tx_clk [get_ports tx_rst_n]

# Resets assert asynchronously and are released through a reset synchronizer in their own domain, so the
# path to the synchronizer is held to the 600 ps crossing bound and removal is not checked.
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_core_n rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rst_core_n rx_rst_n tx_rst_n}]

# CLOCK-DOMAIN CROSSINGS
# RX to core: the elastic buffer's Gray write pointer, handshake levels and entries, and the lock level and
# status toggles. The clocks are asynchronous, so the path is held to the 600 ps Gray-pointer bound and hold
# has no meaning.
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# RX elastic buffer: Gray read pointer and handshake levels back to the RX clock, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# TX FIFO: Gray write pointer, handshake levels and entries read in the TX clock, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_clk]

# TX FIFO: Gray read pointer and handshake levels back to the core clock, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk_core]
