name,figure,value
betelgeuse_dir,bench_hit_latency,7
betelgeuse_dir,bench_lookups_per_kcycle,2000
betelgeuse_dir,bench_random_bank_lookups_per_kcycle,1748
betelgeuse_dir,bench_vector_hit_latency,13
betelgeuse_dir,cell_area_um2,7216.04
betelgeuse_dir,core_area_um2,115220
betelgeuse_dir,die_area_um2,164104
betelgeuse_dir,excepted_endpoints,248
betelgeuse_dir,exceptions,7
betelgeuse_dir,hold_slack_ns,0.010489
betelgeuse_dir,max_delays_ns,10.5
betelgeuse_dir,period_ns,1.25
betelgeuse_dir,power_mw,153.919
betelgeuse_dir,setup_slack_ns,0.093207
betelgeuse_dir,synth_cells,25399
betelgeuse_dir,timed_endpoints,54668
betelgeuse_dir,wire_length_um,614708
betelgeuse_dir_eco,bench_hit_latency,7
betelgeuse_dir_eco,bench_lookups_per_kcycle,2000
betelgeuse_dir_eco,bench_random_bank_lookups_per_kcycle,1748
betelgeuse_dir_eco,bench_recall_order_replayed,109
betelgeuse_dir_eco,bench_vector_hit_latency,13
betelgeuse_dir_eco,bench_write_spread_a,2000
betelgeuse_dir_eco,bench_write_spread_b,2000
betelgeuse_dir_eco,bench_write_spread_c,2000
betelgeuse_dir_eco,bench_write_spread_d,1000
betelgeuse_dir_eco,bench_write_spread_e,2000
betelgeuse_dir_eco,bench_write_spread_f,2000
betelgeuse_dir_eco,cell_area_um2,7216.04
betelgeuse_dir_eco,core_area_um2,115220
betelgeuse_dir_eco,die_area_um2,164104
betelgeuse_dir_eco,excepted_endpoints,248
betelgeuse_dir_eco,exceptions,7
betelgeuse_dir_eco,hold_slack_ns,0.010489
betelgeuse_dir_eco,max_delays_ns,10.5
betelgeuse_dir_eco,period_ns,1.25
betelgeuse_dir_eco,power_mw,153.73
betelgeuse_dir_eco,setup_slack_ns,0.093207
betelgeuse_dir_eco,synth_cells,25399
betelgeuse_dir_eco,timed_endpoints,54668
betelgeuse_dir_eco,wire_length_um,614708
dir_bank,bench_hit_latency,7
dir_bank,bench_lookups_per_kcycle,2000
dir_bank,bench_random_bank_lookups_per_kcycle,1748
dir_bank,bench_vector_hit_latency,13
dir_bank,cell_area_um2,4016.76
dir_bank,core_area_um2,14330
dir_bank,die_area_um2,14852.2
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.019279
dir_bank,period_ns,1.25
dir_bank,power_mw,30.7045
dir_bank,setup_slack_ns,0.074628
dir_bank,synth_cells,22175
dir_bank,timed_endpoints,23893
dir_bank,wire_length_um,248414
dir_bank_eco,bench_hit_latency,7
dir_bank_eco,bench_lookups_per_kcycle,2000
dir_bank_eco,bench_random_bank_lookups_per_kcycle,1748
dir_bank_eco,bench_recall_order_replayed,109
dir_bank_eco,bench_vector_hit_latency,13
dir_bank_eco,bench_write_spread_a,2000
dir_bank_eco,bench_write_spread_b,2000
dir_bank_eco,bench_write_spread_c,2000
dir_bank_eco,bench_write_spread_d,1000
dir_bank_eco,bench_write_spread_e,2000
dir_bank_eco,bench_write_spread_f,2000
dir_bank_eco,cell_area_um2,4112.23
dir_bank_eco,core_area_um2,14330
dir_bank_eco,die_area_um2,14852.2
dir_bank_eco,excepted_endpoints,0
dir_bank_eco,exceptions,1
dir_bank_eco,hold_slack_ns,0.021295
dir_bank_eco,period_ns,1.25
dir_bank_eco,power_mw,30.6691
dir_bank_eco,setup_slack_ns,0.071006
dir_bank_eco,synth_cells,22418
dir_bank_eco,timed_endpoints,24253
dir_bank_eco,wire_length_um,248343
dir_pool,bench_hit_latency,7
dir_pool,bench_lookups_per_kcycle,2000
dir_pool,bench_random_bank_lookups_per_kcycle,1748
dir_pool,bench_vector_hit_latency,13
dir_pool,cell_area_um2,5007.12
dir_pool,core_area_um2,12819.3
dir_pool,die_area_um2,13320.5
dir_pool,excepted_endpoints,0
dir_pool,exceptions,1
dir_pool,hold_slack_ns,0.019917
dir_pool,period_ns,1.25
dir_pool,power_mw,23.651
dir_pool,setup_slack_ns,0.027892
dir_pool,synth_cells,27776
dir_pool,timed_endpoints,28866
dir_pool,wire_length_um,237541
