name,figure,value
density_engine,bench_cycles,23063
density_engine,bench_peak_noise_end_ns,103175
density_engine,bench_peak_noise_start_ns,91722
density_engine,bench_peak_sweep_after_ns,102930
density_engine,bench_peak_sweep_before_ns,110783
density_engine,bench_spectrum_cycles,512
density_engine,bench_trigger_latency,11
density_engine,bench_workload_end_ns,193634
density_engine,bench_workload_start_ns,60614
density_engine,cell_area_um2,594289
density_engine,core_area_um2,4.64359e+06
density_engine,die_area_um2,4.83796e+06
density_engine,excepted_endpoints,322
density_engine,exceptions,13
density_engine,hold_slack_ns,0.065715
density_engine,max_delays_ns,7.407
density_engine,period_ns,7.407
density_engine,power_mw,156.125
density_engine,setup_slack_ns,0.221518
density_engine,synth_cells,29890
density_engine,timed_endpoints,25580
density_engine,wire_length_um,2.2282e+06
density_engine_1k,bench_cycles,42202
density_engine_1k,bench_peak_noise_end_ns,211563
density_engine_1k,bench_peak_noise_start_ns,198670
density_engine_1k,bench_peak_sweep_after_ns,211287
density_engine_1k,bench_peak_sweep_before_ns,228656
density_engine_1k,bench_spectrum_cycles,512
density_engine_1k,bench_trigger_latency,11
density_engine_1k,bench_workload_end_ns,309754
density_engine_1k,bench_workload_start_ns,70274
density_engine_1k,cell_area_um2,604538
density_engine_1k,core_area_um2,7.44562e+06
density_engine_1k,die_area_um2,7.6912e+06
density_engine_1k,excepted_endpoints,322
density_engine_1k,exceptions,13
density_engine_1k,hold_slack_ns,0.096156
density_engine_1k,max_delays_ns,8.333
density_engine_1k,period_ns,8.333
density_engine_1k,power_mw,180.888
density_engine_1k,setup_slack_ns,0.241608
density_engine_1k,synth_cells,30234
density_engine_1k,timed_endpoints,25816
density_engine_1k,wire_length_um,2.36984e+06
density_engine_1k_eco1,bench_cycles,42202
density_engine_1k_eco1,bench_peak_noise_end_ns,211563
density_engine_1k_eco1,bench_peak_noise_start_ns,198670
density_engine_1k_eco1,bench_peak_sweep_after_ns,211287
density_engine_1k_eco1,bench_peak_sweep_before_ns,228656
density_engine_1k_eco1,bench_spectrum_cycles,512
density_engine_1k_eco1,bench_trigger_latency,11
density_engine_1k_eco1,bench_workload_end_ns,309754
density_engine_1k_eco1,bench_workload_start_ns,70274
density_engine_1k_eco1,cell_area_um2,604538
density_engine_1k_eco1,core_area_um2,7.44562e+06
density_engine_1k_eco1,die_area_um2,7.6912e+06
density_engine_1k_eco1,excepted_endpoints,322
density_engine_1k_eco1,exceptions,13
density_engine_1k_eco1,hold_slack_ns,0.096156
density_engine_1k_eco1,max_delays_ns,8.333
density_engine_1k_eco1,period_ns,8.333
density_engine_1k_eco1,power_mw,180.89
density_engine_1k_eco1,setup_slack_ns,0.241608
density_engine_1k_eco1,synth_cells,30532
density_engine_1k_eco1,timed_endpoints,25823
density_engine_1k_eco1,wire_length_um,2.3742e+06
density_engine_eco1,bench_cycles,32046
density_engine_eco1,bench_spectrum_cycles,512
density_engine_eco1,bench_trigger_latency,11
density_engine_eco1,bench_workload_end_ns,210514
density_engine_eco1,bench_workload_start_ns,61774
density_engine_eco1,cell_area_um2,604308
density_engine_eco1,core_area_um2,4.64359e+06
density_engine_eco1,die_area_um2,4.83796e+06
density_engine_eco1,excepted_endpoints,322
density_engine_eco1,exceptions,13
density_engine_eco1,hold_slack_ns,0.100382
density_engine_eco1,max_delays_ns,8.333
density_engine_eco1,period_ns,8.333
density_engine_eco1,power_mw,38.8596
density_engine_eco1,setup_slack_ns,0.986343
density_engine_eco1,synth_cells,30620
density_engine_eco1,timed_endpoints,24543
density_engine_eco1,wire_length_um,2.43237e+06
