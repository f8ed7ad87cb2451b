name,figure,value
benguela_sga,bench_bypass_ready_ns,5132
benguela_sga,bench_cycles,8562
benguela_sga,bench_error_responses,499
benguela_sga,bench_ready_after_reset_ns,20564
benguela_sga,bench_ready_low_cycles,607
benguela_sga,bench_same_flow_pairs,363
benguela_sga,bench_storm_events,2868
benguela_sga,bench_throughput_mps,200
benguela_sga,bench_throughput_random_mps,200
benguela_sga,bench_workload_end_ns,41775
benguela_sga,bench_workload_start_ns,21305
benguela_sga,cell_area_um2,731229
benguela_sga,core_area_um2,4.34841e+06
benguela_sga,die_area_um2,4.57998e+06
benguela_sga,excepted_endpoints,21816
benguela_sga,exceptions,16
benguela_sga,hold_slack_ns,0.209532
benguela_sga,max_delays_ns,75
benguela_sga,period_ns,10
benguela_sga,power_mw,93.8308
benguela_sga,setup_slack_ns,0.367907
benguela_sga,synth_cells,57749
benguela_sga,timed_endpoints,52016
benguela_sga,wire_length_um,4.31022e+06
