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
moosomin_svr,power_mw,156.888
moosomin_svr,setup_slack_ns,0.023962
moosomin_svr,synth_cells,36493
moosomin_svr,timed_endpoints,21736
moosomin_svr,wire_length_um,264140
svr_lane,bench_lane_symbols_per_cycle,1
svr_lane,cell_area_um2,2128.68
svr_lane,core_area_um2,3315.84
svr_lane,die_area_um2,3625.17
svr_lane,excepted_endpoints,0
svr_lane,exceptions,2
svr_lane,hold_slack_ns,0.007309
svr_lane,period_ns,1
svr_lane,power_mw,7.73786
svr_lane,setup_slack_ns,0.007917
svr_lane,synth_cells,15367
svr_lane,timed_endpoints,4256
svr_lane,wire_length_um,64679.4
