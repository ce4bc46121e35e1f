name,figure,value
brv_engine,bench_bist_cycles,10432
brv_engine,bench_compares_per_cycle,6.264
brv_engine,bench_latency_cycles,11
brv_engine,bench_peak_compares_per_cycle,6.971
brv_engine,bench_peak_end_ns,6735.2
brv_engine,bench_peak_start_ns,3402.2
brv_engine,bench_random_compares_per_cycle,2.741
brv_engine,cell_area_um2,5269.45
brv_engine,core_area_um2,20967.6
brv_engine,die_area_um2,22264.9
brv_engine,excepted_endpoints,16
brv_engine,exceptions,12
brv_engine,hold_slack_ns,0.004055
brv_engine,max_delays_ns,0.5
brv_engine,period_ns,1.111
brv_engine,power_mw,50.3769
brv_engine,setup_slack_ns,0.014219
brv_engine,synth_cells,36186
brv_engine,timed_endpoints,31130
brv_engine,wire_length_um,315033
brv_top,bench_bist_cycles,10432
brv_top,bench_compares_per_cycle,6.264
brv_top,bench_latency_cycles,11
brv_top,bench_peak_compares_per_cycle,6.971
brv_top,bench_peak_end_ns,6735.2
brv_top,bench_peak_start_ns,3402.2
brv_top,bench_random_compares_per_cycle,2.741
brv_top,cell_area_um2,2955.61
brv_top,core_area_um2,230225
brv_top,die_area_um2,234866
brv_top,excepted_endpoints,800
brv_top,exceptions,17
brv_top,hold_slack_ns,0.013706
brv_top,max_delays_ns,9.01322
brv_top,period_ns,1.111
brv_top,power_mw,419.102
brv_top,setup_slack_ns,0.017012
brv_top,synth_cells,10879
brv_top,timed_endpoints,19849
brv_top,wire_length_um,418394
