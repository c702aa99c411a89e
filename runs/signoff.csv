name,figure,value
smc_lane,cell_area_um2,2774.22
smc_lane,core_area_um2,4199.04
smc_lane,die_area_um2,4220.91
smc_lane,excepted_endpoints,1160
smc_lane,exceptions,24
smc_lane,hold_slack_ns,0.001086
smc_lane,max_delays_ns,0.6
smc_lane,period_ns,1.25
smc_lane,power_mw,7.27587
smc_lane,setup_slack_ns,0.153172
smc_lane,synth_cells,15566
smc_lane,timed_endpoints,15524
smc_lane,wire_length_um,79010.2
smc_lane_lp,cell_area_um2,2779.49
smc_lane_lp,core_area_um2,4199.04
smc_lane_lp,die_area_um2,4220.91
smc_lane_lp,excepted_endpoints,1176
smc_lane_lp,exceptions,24
smc_lane_lp,hold_slack_ns,0.001086
smc_lane_lp,max_delays_ns,0.6
smc_lane_lp,period_ns,1.25
smc_lane_lp,power_mw,6.81184
smc_lane_lp,setup_slack_ns,0.131218
smc_lane_lp,synth_cells,15606
smc_lane_lp,timed_endpoints,15554
smc_lane_lp,wire_length_um,79800.2
smc_lane_tx_reset,cell_area_um2,2779.49
smc_lane_tx_reset,core_area_um2,4199.04
smc_lane_tx_reset,die_area_um2,4220.91
smc_lane_tx_reset,excepted_endpoints,1176
smc_lane_tx_reset,exceptions,24
smc_lane_tx_reset,hold_slack_ns,0.00112
smc_lane_tx_reset,max_delays_ns,0.6
smc_lane_tx_reset,period_ns,1.25
smc_lane_tx_reset,power_mw,7.29943
smc_lane_tx_reset,setup_slack_ns,0.159647
smc_lane_tx_reset,synth_cells,15606
smc_lane_tx_reset,timed_endpoints,15554
smc_lane_tx_reset,wire_length_um,79800.2
smc_top,bench_cycles,11670
smc_top,bench_req_per_kcycle,1000
smc_top,bench_rsp_per_kcycle,1000
smc_top,bench_tx_latency_cycles,9
smc_top,cell_area_um2,8103.67
smc_top,core_area_um2,70130.8
smc_top,die_area_um2,72586.6
smc_top,excepted_endpoints,1072
smc_top,exceptions,16
smc_top,hold_slack_ns,0.002031
smc_top,max_delays_ns,0.6
smc_top,period_ns,1.25
smc_top,power_mw,139.066
smc_top,setup_slack_ns,0.02447
smc_top,synth_cells,43266
smc_top,timed_endpoints,47156
smc_top,wire_length_um,537739
smc_top_adopt,bench_cycles,11773
smc_top_adopt,bench_req_per_kcycle,1000
smc_top_adopt,bench_rsp_per_kcycle,1000
smc_top_adopt,bench_tx_latency_cycles,9
smc_top_adopt,cell_area_um2,8206.5
smc_top_adopt,core_area_um2,70130.8
smc_top_adopt,die_area_um2,72586.6
smc_top_adopt,excepted_endpoints,1092
smc_top_adopt,exceptions,16
smc_top_adopt,hold_slack_ns,0.001482
smc_top_adopt,max_delays_ns,0.6
smc_top_adopt,period_ns,1.25
smc_top_adopt,power_mw,112.409
smc_top_adopt,setup_slack_ns,0.00383
smc_top_adopt,synth_cells,43011
smc_top_adopt,timed_endpoints,47358
smc_top_adopt,wire_length_um,532027
smc_top_lp,bench_cycles,11723
smc_top_lp,bench_req_per_kcycle,1000
smc_top_lp,bench_rsp_per_kcycle,1000
smc_top_lp,bench_tx_latency_cycles,10
smc_top_lp,cell_area_um2,8185.49
smc_top_lp,core_area_um2,70130.8
smc_top_lp,die_area_um2,72586.6
smc_top_lp,excepted_endpoints,1072
smc_top_lp,exceptions,16
smc_top_lp,hold_slack_ns,0.002013
smc_top_lp,max_delays_ns,0.6
smc_top_lp,period_ns,1.25
smc_top_lp,power_mw,112.215
smc_top_lp,setup_slack_ns,0.007576
smc_top_lp,synth_cells,43277
smc_top_lp,timed_endpoints,47184
smc_top_lp,wire_length_um,541646
smc_top_number,bench_cycles,11773
smc_top_number,bench_req_per_kcycle,1000
smc_top_number,bench_rsp_per_kcycle,1000
smc_top_number,bench_tx_latency_cycles,9
smc_top_number,cell_area_um2,8200.27
smc_top_number,core_area_um2,70130.8
smc_top_number,die_area_um2,72586.6
smc_top_number,excepted_endpoints,1092
smc_top_number,exceptions,16
smc_top_number,hold_slack_ns,0.002073
smc_top_number,max_delays_ns,0.6
smc_top_number,period_ns,1.25
smc_top_number,power_mw,112.434
smc_top_number,setup_slack_ns,0.022349
smc_top_number,synth_cells,42731
smc_top_number,timed_endpoints,47358
smc_top_number,wire_length_um,534584
smc_top_restart,bench_cycles,11773
smc_top_restart,bench_req_per_kcycle,1000
smc_top_restart,bench_rsp_per_kcycle,1000
smc_top_restart,bench_tx_latency_cycles,9
smc_top_restart,cell_area_um2,8201.34
smc_top_restart,core_area_um2,70130.8
smc_top_restart,die_area_um2,72586.6
smc_top_restart,excepted_endpoints,1076
smc_top_restart,exceptions,16
smc_top_restart,hold_slack_ns,0.002041
smc_top_restart,max_delays_ns,0.6
smc_top_restart,period_ns,1.25
smc_top_restart,power_mw,112.289
smc_top_restart,setup_slack_ns,0.040288
smc_top_restart,synth_cells,43372
smc_top_restart,timed_endpoints,47200
smc_top_restart,wire_length_um,531728
smc_top_tx_reset,bench_cycles,11723
smc_top_tx_reset,bench_req_per_kcycle,1000
smc_top_tx_reset,bench_rsp_per_kcycle,1000
smc_top_tx_reset,bench_tx_latency_cycles,10
smc_top_tx_reset,cell_area_um2,8103.67
smc_top_tx_reset,core_area_um2,70130.8
smc_top_tx_reset,die_area_um2,72586.6
smc_top_tx_reset,excepted_endpoints,1072
smc_top_tx_reset,exceptions,16
smc_top_tx_reset,hold_slack_ns,0.002031
smc_top_tx_reset,max_delays_ns,0.6
smc_top_tx_reset,period_ns,1.25
smc_top_tx_reset,power_mw,139.239
smc_top_tx_reset,setup_slack_ns,0.02447
smc_top_tx_reset,synth_cells,43266
smc_top_tx_reset,timed_endpoints,47156
smc_top_tx_reset,wire_length_um,537739
