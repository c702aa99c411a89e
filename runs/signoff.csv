name,figure,value
smc_lane,cell_area_um2,2786.62
smc_lane,core_area_um2,4199.04
smc_lane,die_area_um2,4220.91
smc_lane,excepted_endpoints,1160
smc_lane,exceptions,24
smc_lane,hold_slack_ns,0.000629
smc_lane,max_delays_ns,0.6
smc_lane,period_ns,1.25
smc_lane,power_mw,7.33535
smc_lane,setup_slack_ns,0.158086
smc_lane,synth_cells,15566
smc_lane,timed_endpoints,15524
smc_lane,wire_length_um,79673.2
