name,figure,value
nbr_table,bench_cycles,95539
nbr_table,bench_latency_empty_queue_max_cycles,18
nbr_table,bench_latency_pipeline_cycles,11
nbr_table,bench_latency_spread_cycles,0
nbr_table,bench_lookups_per_cycle,6.3596
nbr_table,bench_port_lookups_per_cycle_min,0.7734
nbr_table,bench_slot_wait_max_cycles,7
nbr_table,bench_window_end_ns,79532.3
nbr_table,bench_window_start_ns,72708.4
nbr_table,cell_area_um2,8056.88
nbr_table,core_area_um2,37959.3
nbr_table,die_area_um2,39017.5
nbr_table,excepted_endpoints,4
nbr_table,exceptions,6
nbr_table,hold_slack_ns,0.006505
nbr_table,max_delays_ns,0.833
nbr_table,period_ns,0.833
nbr_table,power_mw,144.243
nbr_table,setup_slack_ns,0.018913
nbr_table,synth_cells,42467
nbr_table,timed_endpoints,45374
nbr_table,wire_length_um,443766
