# CLOCKS
# Scan shift: every clock port carries the 10 ns shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift mode: the scan enable and the test mode are held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
# The tester drives and samples every other port 40% of the shift period (4 ns) away from the clock at the
# registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set rx_clock [at_mean_arrival rx_clk]
set tx_clock [at_mean_arrival tx_clk]
set core_inputs [get_ports {rxq_pop rxq_realign txq_valid txq_token txq_data* scan_in[0]}]
set core_outputs [get_ports {rxq_valid rxq_marker rxq_data* rxq_level* txq_credit* ln_* scan_out[0]}]
set rx_inputs [get_ports {scan_in[1]}]
set tx_inputs [get_ports {scan_in[2]}]
set rx_outputs [get_ports {scan_out[1]}]
set tx_outputs [get_ports {scan_out[2]}]

set_input_delay -max 4000 {*}$core_clock $core_inputs
set_input_delay -min 0 {*}$core_clock $core_inputs
set_input_delay -max 4000 {*}$rx_clock $rx_inputs
set_input_delay -min 0 {*}$rx_clock $rx_inputs
set_input_delay -max 4000 {*}$tx_clock $tx_inputs
set_input_delay -min 0 {*}$tx_clock $tx_inputs
set_output_delay -max 4000 {*}$core_clock $core_outputs
set_output_delay -min 0 {*}$core_clock $core_outputs
set_output_delay -max 4000 {*}$rx_clock $rx_outputs
set_output_delay -min 0 {*}$rx_clock $rx_outputs
set_output_delay -max 4000 {*}$tx_clock $tx_outputs
set_output_delay -min 0 {*}$tx_clock $tx_outputs

# The SerDes parallel interface keeps its own figures in shift mode: they belong to the hard macro, not to
# the tester, and stand against the clock at the pin as in the functional mode.
set_input_delay 832 -clock rx_clk [get_ports rx_data*]
set_output_delay -max 832 -clock tx_clk [get_ports tx_data*]
set_output_delay -min 0 -clock tx_clk [get_ports tx_data*]

# RESETS
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0 -clock tx_clk [get_ports tx_rst_n]

# Resets assert asynchronously and are released through a reset synchronizer in their own domain, so the
# path to the synchronizer is held to the 600 ps crossing bound and removal is not checked.
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_core_n rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rst_core_n rx_rst_n tx_rst_n}]

# CLOCK-DOMAIN CROSSINGS
# The shift clocks stay asynchronous to each other, as in the functional mode. No chain crosses between them,
# and the functional crossings keep the 600 ps Gray-pointer bound with no hold check.
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# RX elastic buffer: pointer and handshake levels back to the RX clock, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# TX FIFO: pointer, handshake levels and entries into the TX clock, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tx_clk]

# TX FIFO: pointer and handshake levels back to the core clock, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk_core]
