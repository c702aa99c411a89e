# Kiens-SMC lane partition (smc_lane): the specification's limits.
# Source: the requirements, sections "Clocks and modes" and "Targets".
kind = "block"
kit = "asap7"
cells = 42000                      # twice the partition's own estimate of 21,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static IR budget; the top level holds 2%

[routing]
top_layer = "M6"                   # partitions route on M1 to M6
top_supply_layer = "M6"            # M7 and above belong to the top level

[timing]
max_delay_ns = 0.6                 # Gray pointers: at most 600 ps from source flop to first synchronizer

# Functional mode. Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "clk_core"                  # 800 MHz core clock
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.0375]

[[timing.clock]]
name = "rx_clk"                    # recovered RX clock, 781.25 MHz + 100 ppm (the fast end)
modes = ["func"]
period_ns = 1.279872
uncertainty_ns = [0.01, 0.0384]

[[timing.clock]]
name = "tx_clk"                    # SerDes TX clock, 781.25 MHz
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.01, 0.0384]

# Scan shift mode: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# Outline at RTL freeze: the partition at 58% utilization (4,220.9 um2 in the first full pass).
[[goal]]
figure = "die_area_um2"
max = 4225
