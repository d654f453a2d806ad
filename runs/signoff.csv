name,figure,value
moosomin_svr,bench_lane_symbols_per_cycle,1
moosomin_svr,cell_area_um2,4991.05
moosomin_svr,core_area_um2,87622
moosomin_svr,die_area_um2,88054.7
moosomin_svr,excepted_endpoints,598
moosomin_svr,exceptions,20
moosomin_svr,hold_slack_ns,0.003412
moosomin_svr,max_delays_ns,1
moosomin_svr,period_ns,1
moosomin_svr,power_mw,156.887
moosomin_svr,setup_slack_ns,0.023962
moosomin_svr,synth_cells,36493
moosomin_svr,timed_endpoints,21736
moosomin_svr,wire_length_um,264140
moosomin_svr_eco1,bench_lane_symbols_per_cycle,1
moosomin_svr_eco1,cell_area_um2,4992.35
moosomin_svr_eco1,core_area_um2,87622
moosomin_svr_eco1,die_area_um2,88054.7
moosomin_svr_eco1,excepted_endpoints,602
moosomin_svr_eco1,exceptions,20
moosomin_svr_eco1,hold_slack_ns,0.001998
moosomin_svr_eco1,max_delays_ns,1
moosomin_svr_eco1,period_ns,1
moosomin_svr_eco1,power_mw,156.888
moosomin_svr_eco1,setup_slack_ns,0.023557
moosomin_svr_eco1,synth_cells,36563
moosomin_svr_eco1,timed_endpoints,21740
moosomin_svr_eco1,wire_length_um,264469
svr_lane,bench_lane_symbols_per_cycle,1
svr_lane,cell_area_um2,2128.68
svr_lane,core_area_um2,3315.84
svr_lane,die_area_um2,3625.17
svr_lane,excepted_endpoints,0
svr_lane,exceptions,2
svr_lane,hold_slack_ns,0.007309
svr_lane,period_ns,1
svr_lane,power_mw,7.73782
svr_lane,setup_slack_ns,0.007917
svr_lane,synth_cells,15367
svr_lane,timed_endpoints,4256
svr_lane,wire_length_um,64678.3
