name,figure,value
darwen_ecc,bench_bist_cycles,10385
darwen_ecc,bench_read_latency_cycles,5
darwen_ecc,cell_area_um2,3569.56
darwen_ecc,core_area_um2,210911
darwen_ecc,die_area_um2,212210
darwen_ecc,excepted_endpoints,18789
darwen_ecc,exceptions,33
darwen_ecc,hold_slack_ns,-0.16934
darwen_ecc,max_delays_ns,14.937
darwen_ecc,period_ns,0.937
darwen_ecc,power_mw,15.9883
darwen_ecc,setup_slack_ns,-0.207477
darwen_ecc,synth_cells,10348
darwen_ecc,timed_endpoints,72606
darwen_ecc,wire_length_um,809447
ecc_part,bench_lines_per_kcycle,973.8
ecc_part,bench_read_latency_cycles,5
ecc_part,bench_rmw_writes_per_kcycle,202.5
ecc_part,bench_tracker_depth,16
ecc_part,cell_area_um2,8271.15
ecc_part,core_area_um2,17081.7
ecc_part,die_area_um2,18278
ecc_part,excepted_endpoints,0
ecc_part,exceptions,8
ecc_part,hold_slack_ns,0.004323
ecc_part,period_ns,0.937
ecc_part,power_mw,88.0659
ecc_part,rmw_rate_16,202.5
ecc_part,setup_slack_ns,-0.01648
ecc_part,synth_cells,44275
ecc_part,timed_endpoints,84076
ecc_part,wire_length_um,566782
