name,figure,value
alderney_ave,bench_banks_host_cycles_per_batch,16
alderney_ave,bench_cycles,3350
alderney_ave,bench_host_cycles_per_batch,16
alderney_ave,bench_pairs_host_cycles_per_batch,8
alderney_ave,bench_result_latency_cycles,9
alderney_ave,bench_window_end_ns,2512.8
alderney_ave,bench_window_start_ns,432.8
alderney_ave,bench_worstmix_host_cycles_per_batch,16
alderney_ave,cell_area_um2,22293.2
alderney_ave,core_area_um2,87568.6
alderney_ave,die_area_um2,90783.2
alderney_ave,hold_slack_ns,-0.021764
alderney_ave,period_ns,0.909
alderney_ave,power_mw,175.456
alderney_ave,setup_slack_ns,-0.040727
alderney_ave,synth_cells,123601
alderney_ave,wire_length_um,1.94146e+06
