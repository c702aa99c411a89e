# RUNS OF make number-bench
NUMBER_BENCH_RUNS := nested_reset nested_reset_four nested_reset_slow nested_enable
NUMBER_LIVE_RUNS := header_loss header_loss_slow header_loss_nested
NUMBER_ARGS_nested_reset := +test=nested_restart
NUMBER_ARGS_nested_reset_four := +test=nested_restart +resets=4
NUMBER_ARGS_nested_reset_slow := +test=nested_restart +device_delay=3000
NUMBER_ARGS_nested_enable := +test=nested_restart +by_enable=1
NUMBER_ARGS_header_loss := +test=restart_header_loss +quick_restarts=100
NUMBER_ARGS_header_loss_slow := +test=restart_header_loss +device_delay=700
NUMBER_ARGS_header_loss_nested := +test=restart_header_loss +device_delay=700 +nested=1
NUMBER_FAILS_nested_reset := expected result
NUMBER_FAILS_nested_reset_four := expected result
NUMBER_FAILS_nested_reset_slow := expected result
NUMBER_FAILS_nested_enable := expected result
