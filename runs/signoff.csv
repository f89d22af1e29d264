name,figure,value
mgr_bank,bench_copies_per_cycle,2
mgr_bank,bench_east_lookups_per_cycle,2
mgr_bank,bench_first_copy_latency,12
mgr_bank,bench_first_copy_latency_bank0,12
mgr_bank,bench_first_copy_latency_bank1,12
mgr_bank,bench_first_copy_latency_bank2,12
mgr_bank,bench_first_copy_latency_bank3,12
mgr_bank,bench_first_copy_latency_bank4,12
mgr_bank,bench_first_copy_latency_bank5,12
mgr_bank,bench_first_copy_latency_bank6,12
mgr_bank,bench_first_copy_latency_bank7,12
mgr_bank,bench_large_group_walk_cycles,125
mgr_bank,bench_lookups_per_cycle,2
mgr_bank,bench_random_lookups_per_cycle,1.059
mgr_bank,bench_workload_end_ns,4890.4
mgr_bank,bench_workload_start_ns,2536.9
mgr_bank,bench_write_stream_lookups_per_cycle,0.986
mgr_bank,cell_area_um2,4301.14
mgr_bank,core_area_um2,22730.8
mgr_bank,die_area_um2,23386.8
mgr_bank,excepted_endpoints,3624
mgr_bank,exceptions,10
mgr_bank,hold_slack_ns,0.004186
mgr_bank,max_delays_ns,0.941
mgr_bank,period_ns,0.941
mgr_bank,power_mw,40.5232
mgr_bank,setup_slack_ns,0.04752
mgr_bank,synth_cells,18848
mgr_bank,timed_endpoints,28746
mgr_bank,wire_length_um,255733
