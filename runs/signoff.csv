name,figure,value
ixu,bench_entry_latency,17
ixu,bench_full_cycles,600
ixu,bench_full_end_ns,1804.95
ixu,bench_full_entries,300
ixu,bench_full_exits,300
ixu,bench_full_start_ns,1264.95
ixu,bench_idle_end_ns,494.55
ixu,bench_idle_start_ns,224.55
ixu,bench_lanes,3
ixu,bench_partial_end_ns,1072.35
ixu,bench_partial_start_ns,496.35
ixu,bench_restore_latency,5
ixu,cell_area_um2,12576.3
ixu,core_area_um2,31768.4
ixu,die_area_um2,32559.2
ixu,entry_throughput,1
ixu,excepted_endpoints,0
ixu,exceptions,2
ixu,hold_slack_ns,0.0069
ixu,link_throughput,1
ixu,period_ns,0.9
ixu,power_mw,138.757
ixu,setup_slack_ns,0.023152
ixu,synth_cells,76689
ixu,timed_endpoints,49896
ixu,wire_length_um,650331
ixu-eco1,bench_entry_latency,17
ixu-eco1,bench_full_cycles,600
ixu-eco1,bench_full_end_ns,1804.95
ixu-eco1,bench_full_entries,300
ixu-eco1,bench_full_exits,300
ixu-eco1,bench_full_start_ns,1264.95
ixu-eco1,bench_idle_end_ns,494.55
ixu-eco1,bench_idle_start_ns,224.55
ixu-eco1,bench_lanes,3
ixu-eco1,bench_pair_hits,0
ixu-eco1,bench_pair_lookups,20
ixu-eco1,bench_pair_misses,20
ixu-eco1,bench_partial_end_ns,1072.35
ixu-eco1,bench_partial_start_ns,496.35
ixu-eco1,bench_restore_latency,5
ixu-eco1,bench_stride_hits,48
ixu-eco1,bench_stride_lookups,64
ixu-eco1,bench_stride_misses,16
ixu-eco1,cell_area_um2,12584.4
ixu-eco1,core_area_um2,31768.4
ixu-eco1,die_area_um2,32559.2
ixu-eco1,entry_throughput,1
ixu-eco1,excepted_endpoints,0
ixu-eco1,exceptions,2
ixu-eco1,hold_slack_ns,0.00815
ixu-eco1,link_throughput,1
ixu-eco1,period_ns,0.9
ixu-eco1,power_mw,138.76
ixu-eco1,setup_slack_ns,0.022838
ixu-eco1,synth_cells,78596
ixu-eco1,timed_endpoints,49896
ixu-eco1,wire_length_um,652952
ixu_1200,bench_entry_latency,17
ixu_1200,bench_full_cycles,600
ixu_1200,bench_full_end_ns,1672.59
ixu_1200,bench_full_entries,300
ixu_1200,bench_full_exits,300
ixu_1200,bench_full_start_ns,1172.19
ixu_1200,bench_idle_end_ns,458.283
ixu_1200,bench_idle_start_ns,208.083
ixu_1200,bench_lanes,3
ixu_1200,bench_pair_hits,0
ixu_1200,bench_pair_lookups,20
ixu_1200,bench_pair_misses,20
ixu_1200,bench_partial_end_ns,993.711
ixu_1200,bench_partial_start_ns,459.951
ixu_1200,bench_restore_latency,5
ixu_1200,bench_stride_hits,48
ixu_1200,bench_stride_lookups,64
ixu_1200,bench_stride_misses,16
ixu_1200,cell_area_um2,13406
ixu_1200,core_area_um2,31768.4
ixu_1200,die_area_um2,32559.2
ixu_1200,entry_throughput,1
ixu_1200,excepted_endpoints,0
ixu_1200,exceptions,2
ixu_1200,hold_slack_ns,0.008274
ixu_1200,link_throughput,1
ixu_1200,period_ns,0.833
ixu_1200,power_mw,153.502
ixu_1200,setup_slack_ns,0.022616
ixu_1200,synth_cells,83417
ixu_1200,timed_endpoints,50902
ixu_1200,wire_length_um,655989
ixu_1200-eco1,bench_direct_stride_hits,0
ixu_1200-eco1,bench_direct_stride_lookups,64
ixu_1200-eco1,bench_direct_stride_misses,64
ixu_1200-eco1,bench_entry_latency,17
ixu_1200-eco1,bench_full_cycles,600
ixu_1200-eco1,bench_full_end_ns,1672.59
ixu_1200-eco1,bench_full_entries,300
ixu_1200-eco1,bench_full_exits,300
ixu_1200-eco1,bench_full_start_ns,1172.19
ixu_1200-eco1,bench_idle_end_ns,458.283
ixu_1200-eco1,bench_idle_start_ns,208.083
ixu_1200-eco1,bench_lanes,3
ixu_1200-eco1,bench_pair_hits,0
ixu_1200-eco1,bench_pair_lookups,20
ixu_1200-eco1,bench_pair_misses,20
ixu_1200-eco1,bench_partial_end_ns,993.711
ixu_1200-eco1,bench_partial_start_ns,459.951
ixu_1200-eco1,bench_restore_latency,5
ixu_1200-eco1,bench_stride_hits,48
ixu_1200-eco1,bench_stride_lookups,64
ixu_1200-eco1,bench_stride_misses,16
ixu_1200-eco1,cell_area_um2,13406
ixu_1200-eco1,core_area_um2,31768.4
ixu_1200-eco1,die_area_um2,32559.2
ixu_1200-eco1,entry_throughput,1
ixu_1200-eco1,excepted_endpoints,0
ixu_1200-eco1,exceptions,2
ixu_1200-eco1,hold_slack_ns,0.004819
ixu_1200-eco1,link_throughput,1
ixu_1200-eco1,period_ns,0.833
ixu_1200-eco1,power_mw,153.538
ixu_1200-eco1,setup_slack_ns,0.012744
ixu_1200-eco1,synth_cells,83762
ixu_1200-eco1,timed_endpoints,50936
ixu_1200-eco1,wire_length_um,659614
ixu_1200-lp,bench_direct_stride_hits,0
ixu_1200-lp,bench_direct_stride_lookups,64
ixu_1200-lp,bench_direct_stride_misses,64
ixu_1200-lp,bench_entry_latency,17
ixu_1200-lp,bench_full_cycles,600
ixu_1200-lp,bench_full_end_ns,1672.59
ixu_1200-lp,bench_full_entries,300
ixu_1200-lp,bench_full_exits,300
ixu_1200-lp,bench_full_start_ns,1172.19
ixu_1200-lp,bench_idle_end_ns,458.283
ixu_1200-lp,bench_idle_start_ns,208.083
ixu_1200-lp,bench_lanes,3
ixu_1200-lp,bench_pair_hits,0
ixu_1200-lp,bench_pair_lookups,20
ixu_1200-lp,bench_pair_misses,20
ixu_1200-lp,bench_partial_end_ns,993.711
ixu_1200-lp,bench_partial_start_ns,459.951
ixu_1200-lp,bench_restore_latency,5
ixu_1200-lp,bench_stride_hits,48
ixu_1200-lp,bench_stride_lookups,64
ixu_1200-lp,bench_stride_misses,16
ixu_1200-lp,cell_area_um2,13374.6
ixu_1200-lp,core_area_um2,31768.4
ixu_1200-lp,die_area_um2,32559.2
ixu_1200-lp,entry_throughput,1
ixu_1200-lp,excepted_endpoints,0
ixu_1200-lp,exceptions,2
ixu_1200-lp,hold_slack_ns,0.007332
ixu_1200-lp,link_throughput,1
ixu_1200-lp,period_ns,0.833
ixu_1200-lp,power_mw,151.294
ixu_1200-lp,setup_slack_ns,0.021726
ixu_1200-lp,synth_cells,83762
ixu_1200-lp,timed_endpoints,50998
ixu_1200-lp,wire_length_um,665383
ixu_1200-lp-eco1,bench_direct_stride_hits,0
ixu_1200-lp-eco1,bench_direct_stride_lookups,64
ixu_1200-lp-eco1,bench_direct_stride_misses,64
ixu_1200-lp-eco1,bench_entry_latency,17
ixu_1200-lp-eco1,bench_full_cycles,600
ixu_1200-lp-eco1,bench_full_end_ns,1672.59
ixu_1200-lp-eco1,bench_full_entries,300
ixu_1200-lp-eco1,bench_full_exits,300
ixu_1200-lp-eco1,bench_full_start_ns,1172.19
ixu_1200-lp-eco1,bench_idle_end_ns,458.283
ixu_1200-lp-eco1,bench_idle_start_ns,208.083
ixu_1200-lp-eco1,bench_lanes,3
ixu_1200-lp-eco1,bench_pair_hits,0
ixu_1200-lp-eco1,bench_pair_lookups,20
ixu_1200-lp-eco1,bench_pair_misses,20
ixu_1200-lp-eco1,bench_partial_end_ns,993.711
ixu_1200-lp-eco1,bench_partial_start_ns,459.951
ixu_1200-lp-eco1,bench_restore_latency,5
ixu_1200-lp-eco1,bench_stride_hits,48
ixu_1200-lp-eco1,bench_stride_lookups,64
ixu_1200-lp-eco1,bench_stride_misses,16
ixu_1200-lp-eco1,cell_area_um2,13374.6
ixu_1200-lp-eco1,core_area_um2,31768.4
ixu_1200-lp-eco1,die_area_um2,32559.2
ixu_1200-lp-eco1,entry_throughput,1
ixu_1200-lp-eco1,excepted_endpoints,0
ixu_1200-lp-eco1,exceptions,2
ixu_1200-lp-eco1,hold_slack_ns,0.007332
ixu_1200-lp-eco1,link_throughput,1
ixu_1200-lp-eco1,period_ns,0.833
ixu_1200-lp-eco1,power_mw,151.294
ixu_1200-lp-eco1,setup_slack_ns,0.021726
ixu_1200-lp-eco1,synth_cells,83363
ixu_1200-lp-eco1,timed_endpoints,50998
ixu_1200-lp-eco1,wire_length_um,665394
