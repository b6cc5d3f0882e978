name,figure,value
tre,bench_cycles,7031
tre,bench_lookup_latency_cycles,7
tre,bench_lookup_latency_spread_cycles,0
tre,bench_lookups_per_kcycle,2000
tre,bench_migration_idle_cycles,256
tre,cell_area_um2,5765.53
tre,core_area_um2,30314.4
tre,die_area_um2,31210.9
tre,excepted_endpoints,2720
tre,exceptions,8
tre,hold_slack_ns,0.003327
tre,max_delays_ns,1
tre,period_ns,1
tre,power_mw,119.366
tre,setup_slack_ns,0.067069
tre,synth_cells,28985
tre,timed_endpoints,33466
tre,wire_length_um,508347
tre_1100,bench_cycles,7636
tre_1100,bench_lookup_latency_cycles,7
tre_1100,bench_lookup_latency_spread_cycles,0
tre_1100,bench_lookups_per_kcycle,2000
tre_1100,bench_migration_idle_cycles,256
tre_1100,cell_area_um2,5930.12
tre_1100,core_area_um2,30314.4
tre_1100,die_area_um2,31210.9
tre_1100,excepted_endpoints,2776
tre_1100,exceptions,8
tre_1100,hold_slack_ns,0.007149
tre_1100,max_delays_ns,0.909
tre_1100,period_ns,0.909
tre_1100,power_mw,131.659
tre_1100,setup_slack_ns,0.040885
tre_1100,synth_cells,29063
tre_1100,timed_endpoints,33810
tre_1100,wire_length_um,535174
tre_1100_eco,bench_cycles,7636
tre_1100_eco,bench_lookup_latency_cycles,7
tre_1100_eco,bench_lookup_latency_spread_cycles,0
tre_1100_eco,bench_lookups_per_kcycle,2000
tre_1100_eco,bench_migration_idle_cycles,256
tre_1100_eco,cell_area_um2,5930.12
tre_1100_eco,core_area_um2,30314.4
tre_1100_eco,die_area_um2,31210.9
tre_1100_eco,excepted_endpoints,2776
tre_1100_eco,exceptions,8
tre_1100_eco,hold_slack_ns,0.007024
tre_1100_eco,max_delays_ns,0.909
tre_1100_eco,period_ns,0.909
tre_1100_eco,power_mw,131.667
tre_1100_eco,setup_slack_ns,0.033989
tre_1100_eco,synth_cells,29585
tre_1100_eco,timed_endpoints,33810
tre_1100_eco,wire_length_um,537591
tre_compact,bench_cycles,7131
tre_compact,bench_lookup_latency_cycles,7
tre_compact,bench_lookup_latency_spread_cycles,0
tre_compact,bench_lookups_per_kcycle,2000
tre_compact,bench_migration_idle_cycles,256
tre_compact,cell_area_um2,5916.88
tre_compact,core_area_um2,27032.6
tre_compact,die_area_um2,27881
tre_compact,die_aspect,1.56721
tre_compact,excepted_endpoints,2776
tre_compact,exceptions,8
tre_compact,hold_slack_ns,0.007359
tre_compact,max_delays_ns,1
tre_compact,period_ns,1
tre_compact,power_mw,119.986
tre_compact,setup_slack_ns,0.048161
tre_compact,synth_cells,29213
tre_compact,timed_endpoints,33798
tre_compact,wire_length_um,574492
tre_eco,bench_cycles,7131
tre_eco,bench_lookup_latency_cycles,7
tre_eco,bench_lookup_latency_spread_cycles,0
tre_eco,bench_lookups_per_kcycle,2000
tre_eco,bench_migration_idle_cycles,256
tre_eco,cell_area_um2,5807.65
tre_eco,core_area_um2,30314.4
tre_eco,die_area_um2,31210.9
tre_eco,excepted_endpoints,2776
tre_eco,exceptions,8
tre_eco,hold_slack_ns,0.003327
tre_eco,max_delays_ns,1
tre_eco,period_ns,1
tre_eco,power_mw,119.449
tre_eco,setup_slack_ns,0.050583
tre_eco,synth_cells,29267
tre_eco,timed_endpoints,33714
tre_eco,wire_length_um,512014
