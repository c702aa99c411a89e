# CLOCKS
# Scan shift: every clock port carries the 10 ns shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name sd${lane}_rx_clk -period 10000 [get_ports sd${lane}_rx_clk]
  create_clock -name sd${lane}_tx_clk -period 10000 [get_ports sd${lane}_tx_clk]
}

set_clock_uncertainty -setup 300 [all_clocks]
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
proc port_delays {clock inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay -max 4000 {*}$outside $inputs
    set_input_delay -min 0 {*}$outside $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -max 4000 {*}$outside $outputs
    set_output_delay -min 0 {*}$outside $outputs
  }
}

# Scan bits 3N, 3N+1 and 3N+2 are lane N's core, RX and TX chains, bits 24 to 30 the top's core chains and
# bit 31 its fabric chain
set core_scan_inputs {}
set core_scan_outputs {}
foreach bit {0 3 6 9 12 15 18 21 24 25 26 27 28 29 30} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
port_delays clk_core \
  [get_ports [concat {pe_req_valid pe_req_data* pe_rsp_ready} $core_scan_inputs]] \
  [get_ports [concat {pe_req_ready pe_rsp_valid pe_rsp_data*} $core_scan_outputs]]
port_delays clk_fab \
  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[31]}] \
  [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out[31]}]
foreach lane {0 1 2 3 4 5 6 7} {
  set rx_bit [expr {3 * $lane + 1}]
  set tx_bit [expr {3 * $lane + 2}]
  port_delays sd${lane}_rx_clk [get_ports "scan_in\[$rx_bit\]"] [get_ports "scan_out\[$rx_bit\]"]
  port_delays sd${lane}_tx_clk [get_ports "scan_in\[$tx_bit\]"] [get_ports "scan_out\[$tx_bit\]"]
}

# The SerDes parallel interface keeps its own figures in shift mode: they belong to the hard macro, not to
# the tester, and stand against the clock at the pin as in the functional mode.
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay 832 -clock sd${lane}_rx_clk [get_ports sd${lane}_rx_data*]
  set_output_delay -max 832 -clock sd${lane}_tx_clk [get_ports sd${lane}_tx_data*]
  set_output_delay -min 0 -clock sd${lane}_tx_clk [get_ports sd${lane}_tx_data*]
}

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
# The shift clocks stay asynchronous to each other, as in the functional mode. No chain crosses between them,
# and the AHB crossings keep the 600 ps Gray-pointer bound with no hold check.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Core to the AHB registers, bounded the same way
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
