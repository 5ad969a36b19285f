name,figure,value
dholak_od,bench_active_from_ns,91740.3
dholak_od,bench_active_to_ns,98642.7
dholak_od,bench_blank_from_ns,63922.2
dholak_od,bench_blank_to_ns,72922.2
dholak_od,bench_mpix_per_s,1250
dholak_od,cell_area_um2,7546.49
dholak_od,core_area_um2,29191.7
dholak_od,die_area_um2,34012.2
dholak_od,excepted_endpoints,880
dholak_od,exceptions,36
dholak_od,hold_slack_ns,0.017249
dholak_od,max_delays_ns,0.7
dholak_od,period_ns,0.8
dholak_od,power_mw,81.6931
dholak_od,setup_slack_ns,0.04513
dholak_od,synth_cells,39191
dholak_od,timed_endpoints,44798
dholak_od,wire_length_um,328205
dholak_od_1125,bench_active_from_ns,91740.3
dholak_od_1125,bench_active_to_ns,98642.7
dholak_od_1125,bench_blank_from_ns,63922.2
dholak_od_1125,bench_blank_to_ns,72922.2
dholak_od_1125,bench_mpix_per_s,1125.1
dholak_od_1125,cell_area_um2,7546.49
dholak_od_1125,core_area_um2,29191.7
dholak_od_1125,die_area_um2,34012.2
dholak_od_1125,excepted_endpoints,880
dholak_od_1125,exceptions,36
dholak_od_1125,hold_slack_ns,0.017249
dholak_od_1125,max_delays_ns,0.7
dholak_od_1125,period_ns,0.8888
dholak_od_1125,power_mw,80.5362
dholak_od_1125,setup_slack_ns,0.128653
dholak_od_1125,synth_cells,39191
dholak_od_1125,timed_endpoints,44798
dholak_od_1125,wire_length_um,328205
dholak_od_2_1,bench_active_from_ns,91740.3
dholak_od_2_1,bench_active_to_ns,98642.7
dholak_od_2_1,bench_blank_from_ns,63922.2
dholak_od_2_1,bench_blank_to_ns,72922.2
dholak_od_2_1,bench_mpix_per_s,1124.69
dholak_od_2_1,cell_area_um2,7133.96
dholak_od_2_1,core_area_um2,29191.7
dholak_od_2_1,die_area_um2,34012.2
dholak_od_2_1,excepted_endpoints,880
dholak_od_2_1,exceptions,36
dholak_od_2_1,hold_slack_ns,0.01695
dholak_od_2_1,max_delays_ns,0.8
dholak_od_2_1,period_ns,0.8888
dholak_od_2_1,power_mw,120.35
dholak_od_2_1,setup_slack_ns,0.037755
dholak_od_2_1,synth_cells,37396
dholak_od_2_1,timed_endpoints,42506
dholak_od_2_1,wire_length_um,310058
dholak_od_compact,bench_active_from_ns,91740.3
dholak_od_compact,bench_active_to_ns,98642.7
dholak_od_compact,bench_blank_from_ns,63922.2
dholak_od_compact,bench_blank_to_ns,72922.2
dholak_od_compact,bench_mpix_per_s,1125.1
dholak_od_compact,cell_area_um2,7563.77
dholak_od_compact,core_area_um2,24252.7
dholak_od_compact,die_area_um2,28948.2
dholak_od_compact,excepted_endpoints,880
dholak_od_compact,exceptions,36
dholak_od_compact,hold_slack_ns,0.014742
dholak_od_compact,max_delays_ns,0.7
dholak_od_compact,period_ns,0.8888
dholak_od_compact,power_mw,80.425
dholak_od_compact,setup_slack_ns,0.041016
dholak_od_compact,synth_cells,39191
dholak_od_compact,timed_endpoints,44798
dholak_od_compact,wire_length_um,336631
dholak_od_eco,bench_active_from_ns,91740.3
dholak_od_eco,bench_active_to_ns,98642.7
dholak_od_eco,bench_blank_from_ns,63922.2
dholak_od_eco,bench_blank_to_ns,72922.2
dholak_od_eco,bench_mpix_per_s,1124.69
dholak_od_eco,cell_area_um2,7031.35
dholak_od_eco,core_area_um2,29191.7
dholak_od_eco,die_area_um2,34012.2
dholak_od_eco,excepted_endpoints,880
dholak_od_eco,exceptions,36
dholak_od_eco,hold_slack_ns,0.017222
dholak_od_eco,max_delays_ns,0.8
dholak_od_eco,period_ns,0.8888
dholak_od_eco,power_mw,120.204
dholak_od_eco,setup_slack_ns,0.032612
dholak_od_eco,synth_cells,37330
dholak_od_eco,timed_endpoints,42374
dholak_od_eco,wire_length_um,300350
