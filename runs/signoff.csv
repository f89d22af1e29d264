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
mgr_top,bench_copies_per_cycle,2
mgr_top,bench_east_lookups_per_cycle,2
mgr_top,bench_first_copy_latency,12
mgr_top,bench_first_copy_latency_bank0,12
mgr_top,bench_first_copy_latency_bank1,12
mgr_top,bench_first_copy_latency_bank2,12
mgr_top,bench_first_copy_latency_bank3,12
mgr_top,bench_first_copy_latency_bank4,12
mgr_top,bench_first_copy_latency_bank5,12
mgr_top,bench_first_copy_latency_bank6,12
mgr_top,bench_first_copy_latency_bank7,12
mgr_top,bench_large_group_walk_cycles,125
mgr_top,bench_lookups_per_cycle,2
mgr_top,bench_random_lookups_per_cycle,1.059
mgr_top,bench_workload_end_ns,4890.4
mgr_top,bench_workload_start_ns,2536.9
mgr_top,bench_write_stream_lookups_per_cycle,0.986
mgr_top,cell_area_um2,10105.9
mgr_top,core_area_um2,285951
mgr_top,die_area_um2,287145
mgr_top,excepted_endpoints,16
mgr_top,exceptions,8
mgr_top,hold_slack_ns,-0.001121
mgr_top,max_delays_ns,15.941
mgr_top,period_ns,0.941
mgr_top,power_mw,348.716
mgr_top,setup_slack_ns,-0.001581
mgr_top,synth_cells,47666
mgr_top,timed_endpoints,53476
mgr_top,wire_length_um,1.09876e+06
