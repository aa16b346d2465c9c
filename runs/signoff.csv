name,figure,value
ilkn_tx,bench_cycles,11833
ilkn_tx,bench_held_cell_channels,256
ilkn_tx,bench_in_cells_per_kcycle,1000
ilkn_tx,bench_latency_max_cycles,20
ilkn_tx,bench_latency_min_cycles,18
ilkn_tx,bench_out_cells_per_kcycle,1000
ilkn_tx,bench_packets,2524
ilkn_tx,bench_resets,1
ilkn_tx,bench_ring_access_cycles,21
ilkn_tx,bench_single_long_out_cells_per_kcycle,987
ilkn_tx,bench_single_short_in_cells_per_kcycle,1000
ilkn_tx,bench_single_short_out_cells_per_kcycle,1000
ilkn_tx,bench_sw_ready_rise_cycles,257
ilkn_tx,bench_swap_rearm_cycles,148
ilkn_tx,bench_window_from_ns,6441
ilkn_tx,bench_window_to_ns,9993
ilkn_tx,cell_area_um2,16814.1
ilkn_tx,core_area_um2,43129.4
ilkn_tx,die_area_um2,44957.9
ilkn_tx,excepted_endpoints,158
ilkn_tx,exceptions,11
ilkn_tx,hold_slack_ns,-0.130621
ilkn_tx,max_delays_ns,0.8
ilkn_tx,period_ns,0.88889
ilkn_tx,power_mw,103.711
ilkn_tx,setup_slack_ns,-0.176904
ilkn_tx,synth_cells,84571
ilkn_tx,timed_endpoints,99108
ilkn_tx,wire_length_um,1.04613e+06
