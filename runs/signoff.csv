name,figure,value
projector,bench_bucket_windows_per_kcycle,1000
projector,bench_clustered_windows_per_kcycle,800.7
projector,bench_collision_windows_per_kcycle,888.8
projector,bench_overflow_windows_per_kcycle,500
projector,bench_sparse_four_banks_windows_per_kcycle,723.9
projector,bench_sparse_one_bank_windows_per_kcycle,874.1
projector,bench_sparse_windows_per_kcycle,1000
projector,bench_windows_per_kcycle,1000
projector,cell_area_um2,23156
projector,core_area_um2,65717.4
projector,die_area_um2,67997.9
projector,excepted_endpoints,100
projector,exceptions,13
projector,hold_slack_ns,-0.070521
projector,max_delays_ns,6
projector,period_ns,1.176
projector,power_mw,157.823
projector,setup_slack_ns,-0.369359
projector,synth_cells,148411
projector,timed_endpoints,92964
projector,wire_length_um,2.21448e+06
