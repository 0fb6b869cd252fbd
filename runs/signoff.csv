name,figure,value
codebook_partition,bench_hit_latency_cycles,8
codebook_partition,bench_rows_per_kcycle,498
codebook_partition,cell_area_um2,3192.42
codebook_partition,core_area_um2,16817.9
codebook_partition,die_area_um2,17402.4
codebook_partition,excepted_endpoints,0
codebook_partition,exceptions,2
codebook_partition,hold_slack_ns,0.005318
codebook_partition,period_ns,0.909
codebook_partition,power_mw,28.3026
codebook_partition,setup_slack_ns,0.043858
codebook_partition,synth_cells,21740
codebook_partition,timed_endpoints,14714
codebook_partition,wire_length_um,231414
codebook_partition_1200,bench_hit_latency_cycles,8
codebook_partition_1200,bench_rows_per_kcycle,498
codebook_partition_1200,cell_area_um2,3182.19
codebook_partition_1200,core_area_um2,16817.9
codebook_partition_1200,die_area_um2,17402.4
codebook_partition_1200,excepted_endpoints,0
codebook_partition_1200,exceptions,2
codebook_partition_1200,hold_slack_ns,0.005067
codebook_partition_1200,period_ns,0.833
codebook_partition_1200,power_mw,30.7718
codebook_partition_1200,setup_slack_ns,0.037493
codebook_partition_1200,synth_cells,21370
codebook_partition_1200,timed_endpoints,14714
codebook_partition_1200,wire_length_um,222618
codebook_partition_spare,bench_hit_latency_cycles,8
codebook_partition_spare,bench_rows_per_kcycle,498
codebook_partition_spare,cell_area_um2,3255.29
codebook_partition_spare,core_area_um2,16817.9
codebook_partition_spare,die_area_um2,17402.4
codebook_partition_spare,excepted_endpoints,0
codebook_partition_spare,exceptions,2
codebook_partition_spare,hold_slack_ns,0.005312
codebook_partition_spare,period_ns,0.909
codebook_partition_spare,power_mw,28.3035
codebook_partition_spare,setup_slack_ns,0.04352
codebook_partition_spare,synth_cells,21740
codebook_partition_spare,timed_endpoints,14714
codebook_partition_spare,wire_length_um,231798
embedding_cache,bench_hit_latency_cycles,8
embedding_cache,bench_rows_per_kcycle,498
embedding_cache,cell_area_um2,4115.63
embedding_cache,core_area_um2,94768
embedding_cache,die_area_um2,96187.5
embedding_cache,excepted_endpoints,396
embedding_cache,exceptions,14
embedding_cache,hold_slack_ns,0.006582
embedding_cache,max_delays_ns,10.909
embedding_cache,period_ns,0.909
embedding_cache,power_mw,138.418
embedding_cache,setup_slack_ns,0.019424
embedding_cache,synth_cells,15565
embedding_cache,timed_endpoints,30728
embedding_cache,wire_length_um,473424
embedding_cache_1200,bench_hit_latency_cycles,8
embedding_cache_1200,bench_rows_per_kcycle,498
embedding_cache_1200,cell_area_um2,4300.24
embedding_cache_1200,core_area_um2,94768
embedding_cache_1200,die_area_um2,96187.5
embedding_cache_1200,excepted_endpoints,420
embedding_cache_1200,exceptions,14
embedding_cache_1200,hold_slack_ns,0.006261
embedding_cache_1200,max_delays_ns,10.833
embedding_cache_1200,period_ns,0.833
embedding_cache_1200,power_mw,150.715
embedding_cache_1200,setup_slack_ns,0.01908
embedding_cache_1200,synth_cells,16587
embedding_cache_1200,timed_endpoints,30792
embedding_cache_1200,wire_length_um,450788
embedding_cache_eco,bench_hit_latency_cycles,8
embedding_cache_eco,bench_rows_per_kcycle,498
embedding_cache_eco,cell_area_um2,4134.63
embedding_cache_eco,core_area_um2,94768
embedding_cache_eco,die_area_um2,96187.5
embedding_cache_eco,excepted_endpoints,416
embedding_cache_eco,exceptions,14
embedding_cache_eco,hold_slack_ns,0.006455
embedding_cache_eco,max_delays_ns,10.909
embedding_cache_eco,period_ns,0.909
embedding_cache_eco,power_mw,138.476
embedding_cache_eco,setup_slack_ns,0.020951
embedding_cache_eco,synth_cells,15590
embedding_cache_eco,timed_endpoints,30788
embedding_cache_eco,wire_length_um,477965
embedding_cache_meco,bench_hit_latency_cycles,8
embedding_cache_meco,bench_rows_per_kcycle,498
embedding_cache_meco,cell_area_um2,4211.78
embedding_cache_meco,core_area_um2,94768
embedding_cache_meco,die_area_um2,96187.5
embedding_cache_meco,excepted_endpoints,420
embedding_cache_meco,exceptions,14
embedding_cache_meco,hold_slack_ns,0.006255
embedding_cache_meco,max_delays_ns,10.909
embedding_cache_meco,period_ns,0.909
embedding_cache_meco,power_mw,138.484
embedding_cache_meco,setup_slack_ns,0.019228
embedding_cache_meco,synth_cells,15534
embedding_cache_meco,timed_endpoints,30792
embedding_cache_meco,wire_length_um,478925
embedding_cache_spare,bench_hit_latency_cycles,8
embedding_cache_spare,bench_rows_per_kcycle,498
embedding_cache_spare,cell_area_um2,4211.78
embedding_cache_spare,core_area_um2,94768
embedding_cache_spare,die_area_um2,96187.5
embedding_cache_spare,excepted_endpoints,416
embedding_cache_spare,exceptions,14
embedding_cache_spare,hold_slack_ns,0.006472
embedding_cache_spare,max_delays_ns,10.909
embedding_cache_spare,period_ns,0.909
embedding_cache_spare,power_mw,138.481
embedding_cache_spare,setup_slack_ns,0.020951
embedding_cache_spare,synth_cells,15590
embedding_cache_spare,timed_endpoints,30788
embedding_cache_spare,wire_length_um,478613
