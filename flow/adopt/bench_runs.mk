# RUNS OF make adopt-bench
# Nested restarts by rst_core_n and ahb_hresetn together, and by core resets 0.1 to 1.2 ns after fabric
# resets, at device delays of 700 and 3,000 cycles: each fails on release 1.4 with another request's result
ADOPT_BENCH_RUNS := nested_both nested_both_slow nested_after_fabric nested_after_fabric_slow
# Release 1.4's nested and header-loss cases, which must still pass
ADOPT_KEPT_RUNS := nested_reset nested_reset_four nested_reset_slow nested_enable header_loss header_loss_slow \
  header_loss_nested
ADOPT_ARGS_nested_both := +test=nested_restart +both=1
ADOPT_ARGS_nested_both_slow := +test=nested_restart +both=1 +device_delay=3000
ADOPT_ARGS_nested_after_fabric := +test=nested_restart +both=2
ADOPT_ARGS_nested_after_fabric_slow := +test=nested_restart +both=2 +device_delay=3000
ADOPT_ARGS_nested_reset := +test=nested_restart
ADOPT_ARGS_nested_reset_four := +test=nested_restart +resets=4
ADOPT_ARGS_nested_reset_slow := +test=nested_restart +device_delay=3000
ADOPT_ARGS_nested_enable := +test=nested_restart +by_enable=1
ADOPT_ARGS_header_loss := +test=restart_header_loss +quick_restarts=100
ADOPT_ARGS_header_loss_slow := +test=restart_header_loss +device_delay=700
ADOPT_ARGS_header_loss_nested := +test=restart_header_loss +device_delay=700 +nested=1
ADOPT_FAILS_nested_both := expected result
ADOPT_FAILS_nested_both_slow := expected result
ADOPT_FAILS_nested_after_fabric := expected result
ADOPT_FAILS_nested_after_fabric_slow := expected result
