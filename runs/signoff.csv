name,figure,value
texel_cache,bench_hit_latency_cycles,15
texel_cache,bench_short_texels_per_cycle,16
texel_cache,bench_single_samples_per_cycle,1
texel_cache,bench_texels_per_cycle,16
texel_cache,bench_workload_end_ns,1306
texel_cache,bench_workload_start_ns,769
texel_cache,cell_area_um2,13238.7
texel_cache,core_area_um2,46284.7
texel_cache,die_area_um2,48212.3
texel_cache,excepted_endpoints,234
texel_cache,exceptions,12
texel_cache,hold_slack_ns,0.002439
texel_cache,max_delays_ns,1
texel_cache,period_ns,1
texel_cache,power_mw,65.8938
texel_cache,setup_slack_ns,0.025242
texel_cache,synth_cells,79163
texel_cache,timed_endpoints,64782
texel_cache,wire_length_um,849672
texel_cache_eco,bench_hit_latency_cycles,15
texel_cache_eco,bench_short_texels_per_cycle,16
texel_cache_eco,bench_single_samples_per_cycle,1
texel_cache_eco,bench_texels_per_cycle,16
texel_cache_eco,bench_workload_end_ns,1306
texel_cache_eco,bench_workload_start_ns,769
texel_cache_eco,cell_area_um2,13241.2
texel_cache_eco,core_area_um2,46284.7
texel_cache_eco,die_area_um2,48212.3
texel_cache_eco,excepted_endpoints,234
texel_cache_eco,exceptions,12
texel_cache_eco,hold_slack_ns,0.002439
texel_cache_eco,max_delays_ns,1
texel_cache_eco,period_ns,1
texel_cache_eco,power_mw,65.8943
texel_cache_eco,setup_slack_ns,0.025242
texel_cache_eco,synth_cells,79300
texel_cache_eco,timed_endpoints,64782
texel_cache_eco,wire_length_um,850087
texel_cache_fix,bench_hit_latency_cycles,15
texel_cache_fix,bench_short_texels_per_cycle,16
texel_cache_fix,bench_single_samples_per_cycle,1
texel_cache_fix,bench_texels_per_cycle,16
texel_cache_fix,bench_workload_end_ns,1306
texel_cache_fix,bench_workload_start_ns,769
texel_cache_fix,cell_area_um2,13242.3
texel_cache_fix,core_area_um2,46284.7
texel_cache_fix,die_area_um2,48212.3
texel_cache_fix,excepted_endpoints,234
texel_cache_fix,exceptions,12
texel_cache_fix,hold_slack_ns,0.004883
texel_cache_fix,max_delays_ns,1
texel_cache_fix,period_ns,1
texel_cache_fix,power_mw,65.1266
texel_cache_fix,setup_slack_ns,0.009978
texel_cache_fix,synth_cells,78974
texel_cache_fix,timed_endpoints,64784
texel_cache_fix,wire_length_um,850261
texel_cache_leakage,bench_hit_latency_cycles,15
texel_cache_leakage,bench_short_texels_per_cycle,16
texel_cache_leakage,bench_single_samples_per_cycle,1
texel_cache_leakage,bench_texels_per_cycle,16
texel_cache_leakage,bench_workload_end_ns,1306
texel_cache_leakage,bench_workload_start_ns,769
texel_cache_leakage,cell_area_um2,13241.2
texel_cache_leakage,core_area_um2,46284.7
texel_cache_leakage,die_area_um2,48212.3
texel_cache_leakage,excepted_endpoints,234
texel_cache_leakage,exceptions,12
texel_cache_leakage,hold_slack_ns,0.004883
texel_cache_leakage,max_delays_ns,1
texel_cache_leakage,period_ns,1
texel_cache_leakage,power_mw,65.1233
texel_cache_leakage,setup_slack_ns,0.010337
texel_cache_leakage,synth_cells,79300
texel_cache_leakage,timed_endpoints,64782
texel_cache_leakage,wire_length_um,850087
