name,figure,value
darwen_ecc,bench_bist_cycles,10385
darwen_ecc,bench_read_latency_cycles,5
darwen_ecc,cell_area_um2,3861.16
darwen_ecc,core_area_um2,211650
darwen_ecc,die_area_um2,212952
darwen_ecc,excepted_endpoints,19194
darwen_ecc,exceptions,35
darwen_ecc,hold_slack_ns,-0.000194
darwen_ecc,max_delays_ns,14.937
darwen_ecc,period_ns,0.937
darwen_ecc,power_mw,721.713
darwen_ecc,setup_slack_ns,-0.047381
darwen_ecc,synth_cells,10377
darwen_ecc,timed_endpoints,73019
darwen_ecc,wire_length_um,823650
ecc_part,bench_lines_per_kcycle,973.8
ecc_part,bench_read_latency_cycles,5
ecc_part,bench_rmw_writes_per_kcycle,101.6
ecc_part,bench_tracker_depth,8
ecc_part,cell_area_um2,8053.28
ecc_part,core_area_um2,16628.2
ecc_part,die_area_um2,17813.3
ecc_part,excepted_endpoints,0
ecc_part,exceptions,8
ecc_part,hold_slack_ns,0.004215
ecc_part,period_ns,0.937
ecc_part,power_mw,88.3166
ecc_part,rmw_rate_16,203.2
ecc_part,setup_slack_ns,8e-06
ecc_part,synth_cells,42885
ecc_part,timed_endpoints,80956
ecc_part,wire_length_um,553228
