name,figure,value
ess_partition,bench_amplitudes_per_ns,57.606
ess_partition,bench_cycles,23199
ess_partition,bench_latency_cycles_max,140
ess_partition,bench_latency_cycles_min,140
ess_partition,bench_workload_end_ns,25694.9
ess_partition,bench_workload_start_ns,23420.7
ess_partition,cell_area_um2,3624.41
ess_partition,core_area_um2,12024.9
ess_partition,die_area_um2,12504.7
ess_partition,excepted_endpoints,0
ess_partition,exceptions,2
ess_partition,hold_slack_ns,0.008641
ess_partition,period_ns,1.111
ess_partition,power_mw,23.24
ess_partition,setup_slack_ns,0.174643
ess_partition,synth_cells,19550
ess_partition,timed_endpoints,24127
ess_partition,wire_length_um,156898
ess_partition_1200,bench_amplitudes_per_ns,76.831
ess_partition_1200,bench_cycles,27452
ess_partition_1200,bench_latency_cycles_max,140
ess_partition_1200,bench_latency_cycles_min,140
ess_partition_1200,bench_workload_end_ns,22800.7
ess_partition_1200,bench_workload_start_ns,21095.6
ess_partition_1200,cell_area_um2,3677.44
ess_partition_1200,core_area_um2,12024.9
ess_partition_1200,die_area_um2,12504.7
ess_partition_1200,excepted_endpoints,0
ess_partition_1200,exceptions,2
ess_partition_1200,hold_slack_ns,0.008686
ess_partition_1200,period_ns,0.833
ess_partition_1200,power_mw,30.3321
ess_partition_1200,setup_slack_ns,0.031544
ess_partition_1200,synth_cells,19920
ess_partition_1200,timed_endpoints,24127
ess_partition_1200,wire_length_um,158355
ess_partition_square,bench_amplitudes_per_ns,57.606
ess_partition_square,bench_cycles,23199
ess_partition_square,bench_latency_cycles_max,140
ess_partition_square,bench_latency_cycles_min,140
ess_partition_square,bench_workload_end_ns,25694.9
ess_partition_square,bench_workload_start_ns,23420.7
ess_partition_square,cell_area_um2,3657.82
ess_partition_square,core_area_um2,12033.7
ess_partition_square,die_area_um2,12542.4
ess_partition_square,excepted_endpoints,0
ess_partition_square,exceptions,2
ess_partition_square,hold_slack_ns,0.006831
ess_partition_square,period_ns,1.111
ess_partition_square,power_mw,23.2707
ess_partition_square,setup_slack_ns,0.168407
ess_partition_square,synth_cells,19550
ess_partition_square,timed_endpoints,24127
ess_partition_square,wire_length_um,163908
ess_top,bench_amplitudes_per_ns,57.606
ess_top,bench_cycles,23203
ess_top,bench_latency_cycles_max,140
ess_top,bench_latency_cycles_min,140
ess_top,bench_workload_end_ns,25699.3
ess_top,bench_workload_start_ns,23425.1
ess_top,cell_area_um2,3014.43
ess_top,core_area_um2,126523
ess_top,die_area_um2,126786
ess_top,excepted_endpoints,748
ess_top,exceptions,14
ess_top,hold_slack_ns,0.002004
ess_top,max_delays_ns,1.111
ess_top,period_ns,1.111
ess_top,power_mw,195.052
ess_top,setup_slack_ns,0.171336
ess_top,synth_cells,11989
ess_top,timed_endpoints,20830
ess_top,wire_length_um,457623
ess_top_1200,bench_amplitudes_per_ns,76.831
ess_top_1200,bench_cycles,27452
ess_top_1200,bench_latency_cycles_max,140
ess_top_1200,bench_latency_cycles_min,140
ess_top_1200,bench_workload_end_ns,22800.7
ess_top_1200,bench_workload_start_ns,21095.6
ess_top_1200,cell_area_um2,3037.89
ess_top_1200,core_area_um2,126523
ess_top_1200,die_area_um2,126786
ess_top_1200,excepted_endpoints,748
ess_top_1200,exceptions,14
ess_top_1200,hold_slack_ns,0.003664
ess_top_1200,max_delays_ns,0.833
ess_top_1200,period_ns,0.833
ess_top_1200,power_mw,254.763
ess_top_1200,setup_slack_ns,0.044772
ess_top_1200,synth_cells,12110
ess_top_1200,timed_endpoints,20830
ess_top_1200,wire_length_um,466138
ess_top_fix,bench_amplitudes_per_ns,57.606
ess_top_fix,bench_cycles,23199
ess_top_fix,bench_latency_cycles_max,140
ess_top_fix,bench_latency_cycles_min,140
ess_top_fix,bench_workload_end_ns,25694.9
ess_top_fix,bench_workload_start_ns,23420.7
ess_top_fix,cell_area_um2,3024.3
ess_top_fix,core_area_um2,126523
ess_top_fix,die_area_um2,126786
ess_top_fix,excepted_endpoints,1220
ess_top_fix,exceptions,14
ess_top_fix,hold_slack_ns,0.007618
ess_top_fix,max_delays_ns,1.111
ess_top_fix,period_ns,1.111
ess_top_fix,power_mw,355.03
ess_top_fix,setup_slack_ns,0.178123
ess_top_fix,synth_cells,11962
ess_top_fix,timed_endpoints,20789
ess_top_fix,wire_length_um,456658
ess_top_square,bench_amplitudes_per_ns,57.606
ess_top_square,bench_cycles,23203
ess_top_square,bench_latency_cycles_max,140
ess_top_square,bench_latency_cycles_min,140
ess_top_square,bench_workload_end_ns,25699.3
ess_top_square,bench_workload_start_ns,23425.1
ess_top_square,cell_area_um2,3051.81
ess_top_square,core_area_um2,124989
ess_top_square,die_area_um2,125371
ess_top_square,excepted_endpoints,748
ess_top_square,exceptions,14
ess_top_square,hold_slack_ns,0.009691
ess_top_square,max_delays_ns,1.111
ess_top_square,period_ns,1.111
ess_top_square,power_mw,194.963
ess_top_square,setup_slack_ns,0.170355
ess_top_square,synth_cells,12033
ess_top_square,timed_endpoints,20830
ess_top_square,wire_length_um,352331
