name,figure,value
brv_engine,bench_bist_cycles,10432
brv_engine,bench_compares_per_cycle,5.4
brv_engine,bench_engine_one_chunk_compares_per_cycle,0.667
brv_engine,bench_engine_three_chunk_compares_per_cycle,1.001
brv_engine,bench_latency_cycles,11
brv_engine,bench_peak_compares_per_cycle,6.971
brv_engine,bench_peak_end_ns,6735.2
brv_engine,bench_peak_start_ns,3402.2
brv_engine,bench_random_compares_per_cycle,3.974
brv_engine,bench_sustained_beats_0_000_candidates_per_cycle,0.9989
brv_engine,bench_sustained_beats_0_000_compares_per_cycle,5.986
brv_engine,bench_sustained_beats_0_125_candidates_per_cycle,0.8997
brv_engine,bench_sustained_beats_0_125_compares_per_cycle,5.4
brv_engine,bench_sustained_beats_0_500_candidates_per_cycle,0.7497
brv_engine,bench_sustained_beats_0_500_compares_per_cycle,4.495
brv_engine,bench_sustained_beats_1_000_candidates_per_cycle,0.5001
brv_engine,bench_sustained_beats_1_000_compares_per_cycle,2.999
brv_engine,cell_area_um2,5230.68
brv_engine,core_area_um2,20967.6
brv_engine,die_area_um2,22264.9
brv_engine,excepted_endpoints,16
brv_engine,exceptions,12
brv_engine,hold_slack_ns,0.005737
brv_engine,max_delays_ns,0.5
brv_engine,period_ns,1.111
brv_engine,power_mw,50.3471
brv_engine,setup_slack_ns,0.026486
brv_engine,synth_cells,36146
brv_engine,timed_endpoints,31130
brv_engine,wire_length_um,318168
brv_top,bench_bist_cycles,10432
brv_top,bench_compares_per_cycle,5.4
brv_top,bench_engine_one_chunk_compares_per_cycle,0.667
brv_top,bench_engine_three_chunk_compares_per_cycle,1.001
brv_top,bench_latency_cycles,11
brv_top,bench_peak_compares_per_cycle,6.971
brv_top,bench_peak_end_ns,6735.2
brv_top,bench_peak_start_ns,3402.2
brv_top,bench_random_compares_per_cycle,3.974
brv_top,bench_sustained_beats_0_000_candidates_per_cycle,0.9989
brv_top,bench_sustained_beats_0_000_compares_per_cycle,5.986
brv_top,bench_sustained_beats_0_125_candidates_per_cycle,0.8997
brv_top,bench_sustained_beats_0_125_compares_per_cycle,5.4
brv_top,bench_sustained_beats_0_500_candidates_per_cycle,0.7497
brv_top,bench_sustained_beats_0_500_compares_per_cycle,4.495
brv_top,bench_sustained_beats_1_000_candidates_per_cycle,0.5001
brv_top,bench_sustained_beats_1_000_compares_per_cycle,2.999
brv_top,cell_area_um2,2922.74
brv_top,core_area_um2,230225
brv_top,die_area_um2,234866
brv_top,excepted_endpoints,800
brv_top,exceptions,17
brv_top,hold_slack_ns,0.013022
brv_top,max_delays_ns,9.02224
brv_top,period_ns,1.111
brv_top,power_mw,418.765
brv_top,setup_slack_ns,0.017663
brv_top,synth_cells,10892
brv_top,timed_endpoints,19855
brv_top,wire_length_um,414568
