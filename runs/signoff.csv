name,figure,value
darwen_ecc,bench_bist_cycles,10394
darwen_ecc,bench_read_latency_cycles,5
darwen_ecc,cell_area_um2,3624.22
darwen_ecc,core_area_um2,207221
darwen_ecc,die_area_um2,208501
darwen_ecc,excepted_endpoints,4343
darwen_ecc,exceptions,33
darwen_ecc,hold_slack_ns,0.009663
darwen_ecc,max_delays_ns,14.937
darwen_ecc,period_ns,0.937
darwen_ecc,power_mw,719.866
darwen_ecc,setup_slack_ns,-0.021045
darwen_ecc,synth_cells,10381
darwen_ecc,timed_endpoints,87728
darwen_ecc,wire_length_um,834603
ecc_part,bench_lines_per_kcycle,973.8
ecc_part,bench_read_latency_cycles,5
ecc_part,bench_rmw_writes_per_kcycle,101.6
ecc_part,bench_tracker_depth,8
ecc_part,cell_area_um2,7995.93
ecc_part,core_area_um2,16628.2
ecc_part,die_area_um2,17813.3
ecc_part,excepted_endpoints,0
ecc_part,exceptions,8
ecc_part,hold_slack_ns,0.005241
ecc_part,period_ns,0.937
ecc_part,power_mw,88.1246
ecc_part,rmw_rate_16,203.2
ecc_part,setup_slack_ns,0.000308
ecc_part,synth_cells,42868
ecc_part,timed_endpoints,80968
ecc_part,wire_length_um,547122
