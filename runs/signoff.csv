name,figure,value
smc_lane,cell_area_um2,2728.85
smc_lane,core_area_um2,4220.91
smc_lane,die_area_um2,4242.78
smc_lane,excepted_endpoints,1144
smc_lane,exceptions,24
smc_lane,hold_slack_ns,-0.023688
smc_lane,max_delays_ns,0.6
smc_lane,period_ns,1.25
smc_lane,power_mw,7.28739
smc_lane,setup_slack_ns,0.160569
smc_lane,synth_cells,15680
smc_lane,timed_endpoints,15512
smc_lane,wire_length_um,78440.2
