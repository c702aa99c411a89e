# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name sd${lane}_rx_clk -period 1279.872 [get_ports sd${lane}_rx_clk]
  create_clock -name sd${lane}_tx_clk -period 1280 [get_ports sd${lane}_tx_clk]
}

set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -setup 38.4 [get_clocks {sd*_rx_clk sd*_tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Functional mode: the scan enable and the test mode are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SERDES PORTS
# Each lane's data is timed against its own clock at the pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay 832 -clock sd${lane}_rx_clk [get_ports sd${lane}_rx_data*]
  set_output_delay -max 832 -clock sd${lane}_tx_clk [get_ports sd${lane}_tx_data*]
  set_output_delay -min 0 -clock sd${lane}_tx_clk [get_ports sd${lane}_tx_data*]
}

# PACKET-ENGINE PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set engine_inputs [get_ports {pe_req_valid pe_req_data* pe_rsp_ready}]
set engine_outputs [get_ports {pe_req_ready pe_rsp_valid pe_rsp_data*}]
set_input_delay -max 560 {*}$core_clock $engine_inputs
set_input_delay -min 0 {*}$core_clock $engine_inputs
set_output_delay -max 625 {*}$core_clock $engine_outputs
set_output_delay -min 0 {*}$core_clock $engine_outputs

# AHB PORTS
set fabric_clock [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay -max 1000 {*}$fabric_clock $ahb_inputs
set_input_delay -min 0 {*}$fabric_clock $ahb_inputs
set_output_delay -max 1000 {*}$fabric_clock $ahb_outputs
set_output_delay -min 0 {*}$fabric_clock $ahb_outputs

# SCAN PORTS
# Bits 3N, 3N+1 and 3N+2 are lane N's core, RX and TX chains, bits 24 to 30 the top's core chains and bit 31
# its fabric chain. Each is timed against its chain's clock with 40% of the period outside.
proc scan_port_delays {clock bits} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  foreach bit $bits {
    set_input_delay -max $budget {*}$outside [get_ports "scan_in\[$bit\]"]
    set_input_delay -min 0 {*}$outside [get_ports "scan_in\[$bit\]"]
    set_output_delay -max $budget {*}$outside [get_ports "scan_out\[$bit\]"]
    set_output_delay -min 0 {*}$outside [get_ports "scan_out\[$bit\]"]
  }
}
foreach lane {0 1 2 3 4 5 6 7} {
  scan_port_delays clk_core [expr {3 * $lane}]
  scan_port_delays sd${lane}_rx_clk [expr {3 * $lane + 1}]
  scan_port_delays sd${lane}_tx_clk [expr {3 * $lane + 2}]
}
scan_port_delays clk_core {24 25 26 27 28 29 30}
scan_port_delays clk_fab 31

# RESETS
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fab [get_ports ahb_hresetn]
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay 0 -clock sd${lane}_rx_clk [get_ports sd${lane}_rx_rst_n]
  set_input_delay 0 -clock sd${lane}_tx_clk [get_ports sd${lane}_tx_rst_n]
}

# Resets assert asynchronously and are released through a reset synchronizer in their own domain (the lane
# resets inside the lanes), so the path to the synchronizer is held to the 600 ps crossing bound and removal
# is not checked.
set reset_ports [get_ports {rst_core_n ahb_hresetn sd*_rx_rst_n sd*_tx_rst_n}]
set_max_delay 600 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK-DOMAIN CROSSINGS
# The lane clocks meet the core clock only inside the lanes, whose own constraints bound those crossings.
# AHB registers to the core: request levels and held configuration. The clocks are asynchronous, so the path
# is held to the 600 ps Gray-pointer bound and hold has no meaning.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Core to the AHB registers: acknowledge levels, status and counters as held data, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
