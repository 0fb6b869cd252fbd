name,figure,value
codebook_partition,bench_hit_latency_cycles,8
codebook_partition,bench_rows_per_kcycle,498
codebook_partition,cell_area_um2,3156.26
codebook_partition,core_area_um2,16772.4
codebook_partition,die_area_um2,17356.3
codebook_partition,excepted_endpoints,0
codebook_partition,exceptions,2
codebook_partition,hold_slack_ns,0.011511
codebook_partition,period_ns,0.909
codebook_partition,power_mw,73.0942
codebook_partition,setup_slack_ns,0.024512
codebook_partition,synth_cells,21227
codebook_partition,timed_endpoints,14682
codebook_partition,wire_length_um,220647
embedding_cache,bench_hit_latency_cycles,8
embedding_cache,bench_rows_per_kcycle,498
embedding_cache,cell_area_um2,4373.85
embedding_cache,core_area_um2,94588.9
embedding_cache,die_area_um2,96007.8
embedding_cache,excepted_endpoints,396
embedding_cache,exceptions,14
embedding_cache,hold_slack_ns,0.010305
embedding_cache,max_delays_ns,10.909
embedding_cache,period_ns,0.909
embedding_cache,power_mw,328.868
embedding_cache,setup_slack_ns,0.063257
embedding_cache,synth_cells,15705
embedding_cache,timed_endpoints,30718
embedding_cache,wire_length_um,464907
