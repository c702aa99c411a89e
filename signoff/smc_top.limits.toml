# Kiens-SMC top level (smc_top): the specification's limits.
# Source: the requirements, sections "Clocks and modes", "Floorplan and I/O" and "Targets".
kind = "block"
kit = "asap7"
cells = 38000                      # twice the top level's own estimate of 19,000 cells

[limits]
ir_drop_pct = 2.0                  # the top level's share of the 3% static IR budget; each partition holds 1%

[routing]
top_layer = "M7"                   # the top routes signals on M1 to M7; M8 and M9 carry power

[power]
macro_mw.fakeram7_64x256 = 8.0     # replay buffer, 8 mW per macro
macro_mw.fakeregfile_128x64 = 3.0  # tag store and reorder buffer, 3 mW per macro

[timing]
max_delay_ns = 0.6                 # Gray pointers: at most 600 ps from source flop to first synchronizer

# Functional mode. Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "clk_core"                  # 800 MHz core clock
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.0375]

[[timing.clock]]
name = "clk_fab"                   # 400 MHz fabric clock (AHB-Lite)
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.01, 0.075]

[[timing.clock]]
name = "sd*_rx_clk"                # recovered RX clocks, 781.25 MHz + 100 ppm (the fast end)
modes = ["func"]
period_ns = 1.279872
uncertainty_ns = [0.01, 0.0384]

[[timing.clock]]
name = "sd*_tx_clk"                # SerDes TX clocks, 781.25 MHz
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.01, 0.0384]

# Scan shift mode: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Port budgets. The SerDes figures belong to the hard macro's parallel interface, so they hold in both modes.
[[timing.port]]
name = "sd*_rx_data*"              # RX data arrives 832 ps after its clock at the pin
modes = ["func", "shift"]
input_ns = [0.832, 0.832]
against = "pin"

[[timing.port]]
name = "sd*_tx_data*"              # TX data must leave 832 ps before its clock edge at the pin
modes = ["func", "shift"]
output_ns = [0.0, 0.832]
against = "pin"

[[timing.port]]
name = "pe_*"                      # packet-engine links: inputs 560 ps, outputs 625 ps
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]
against = "mean"

[[timing.port]]
name = "ahb_*"                     # AHB-Lite: 1.0 ns each way
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "mean"

# Throughput: one request and one response per core cycle (800 M transactions/s).
[[goal]]
figure = "bench_req_per_kcycle"
min = 995

[[goal]]
figure = "bench_rsp_per_kcycle"
min = 995

# The architecture fixes at most 13 cycles from the request port to the TX lane pins.
[[goal]]
figure = "bench_tx_latency_cycles"
max = 13

# Outline at RTL freeze: eight partitions at 58% utilization in one row with 7.9 um channels, and the
# region above them that the first full pass routed without overflow (72,587 um2).
[[goal]]
figure = "die_area_um2"
max = 72600
