name,figure,value
fhtx,bench_chase,8144.59
fhtx,bench_chase_release,12935.8
fhtx,bench_collide,5432.59
fhtx,bench_core_reset,5513.95
fhtx,bench_cplane_fe04,2630.19
fhtx,bench_cplane_fe05,4980.59
fhtx,bench_cplane_fe06,7330.99
fhtx,bench_cplane_fe07,9681.39
fhtx,bench_cplane_fe08,12031.8
fhtx,bench_fabric_reset,8330.81
fhtx,bench_fabric_reset_idle,9466.24
fhtx,bench_head_past,64824.5
fhtx,bench_held_header,17772.2
fhtx,bench_jump_000003da,36348.5
fhtx,bench_jump_000003de,40687.7
fhtx,bench_jump_000117fe,17183.7
fhtx,bench_jump_0088bfa2,118594
fhtx,bench_jump_f5001335,26223.7
fhtx,bench_kept_slow_links,119517
fhtx,bench_late_release,6426.99
fhtx,bench_long_wait_end,83898.9
fhtx,bench_minimum_core_reset,22066.2
fhtx,bench_minimum_fabric_reset,27399.8
fhtx,bench_read_latency_max,7
fhtx,bench_read_latency_min,7
fhtx,bench_restart_1,102468
fhtx,bench_restart_2,126010
fhtx,bench_restart_3,149553
fhtx,bench_restart_again,142460
fhtx,bench_restart_ahead,122934
fhtx,bench_restart_far,109916
fhtx,bench_restart_kept,140290
fhtx,bench_rewrite,24827.9
fhtx,bench_ring_core_reset,33526.2
fhtx,bench_short_core_reset,13930.2
fhtx,bench_slow_link_begin,33365.3
fhtx,bench_slow_link_end,76757.3
fhtx,bench_slow_links_begin,24867.7
fhtx,bench_slow_links_end,48371.7
fhtx,bench_stall_1_begin,19354.2
fhtx,bench_stall_1_end,23511.7
fhtx,bench_stall_begin,5785.15
fhtx,bench_stall_end,10042.1
fhtx,bench_symbol_cycles,1335
fhtx,bench_symbol_release,7873.39
fhtx,cell_area_um2,17872.6
fhtx,core_area_um2,334042
fhtx,die_area_um2,336579
fhtx,excepted_endpoints,2652
fhtx,exceptions,17
fhtx,hold_slack_ns,-0.013613
fhtx,max_delays_ns,13.4042
fhtx,period_ns,0.9042
fhtx,power_mw,447.348
fhtx,read_latency_spread,0
fhtx,setup_slack_ns,-0.067626
fhtx,synth_cells,79920
fhtx,timed_endpoints,116019
fhtx,wire_length_um,1.91137e+06
grid_bank,bench_chase,8144.59
grid_bank,bench_chase_release,12935.8
grid_bank,bench_collide,5432.59
grid_bank,bench_core_reset,5513.95
grid_bank,bench_cplane_fe04,2630.19
grid_bank,bench_cplane_fe05,4980.59
grid_bank,bench_cplane_fe06,7330.99
grid_bank,bench_cplane_fe07,9681.39
grid_bank,bench_cplane_fe08,12031.8
grid_bank,bench_fabric_reset,8330.81
grid_bank,bench_fabric_reset_idle,9466.24
grid_bank,bench_head_past,64824.5
grid_bank,bench_held_header,17772.2
grid_bank,bench_jump_000003da,36348.5
grid_bank,bench_jump_000003de,40687.7
grid_bank,bench_jump_000117fe,17183.7
grid_bank,bench_jump_0088bfa2,118594
grid_bank,bench_jump_f5001335,26223.7
grid_bank,bench_kept_slow_links,119517
grid_bank,bench_late_release,6426.99
grid_bank,bench_long_wait_end,83898.9
grid_bank,bench_minimum_core_reset,22066.2
grid_bank,bench_minimum_fabric_reset,27399.8
grid_bank,bench_read_latency_max,7
grid_bank,bench_read_latency_min,7
grid_bank,bench_restart_1,102468
grid_bank,bench_restart_2,126010
grid_bank,bench_restart_3,149553
grid_bank,bench_restart_again,142460
grid_bank,bench_restart_ahead,122934
grid_bank,bench_restart_far,109916
grid_bank,bench_restart_kept,140290
grid_bank,bench_rewrite,24827.9
grid_bank,bench_ring_core_reset,33526.2
grid_bank,bench_short_core_reset,13930.2
grid_bank,bench_slow_link_begin,33365.3
grid_bank,bench_slow_link_end,76757.3
grid_bank,bench_slow_links_begin,24867.7
grid_bank,bench_slow_links_end,48371.7
grid_bank,bench_stall_1_begin,19354.2
grid_bank,bench_stall_1_end,23511.7
grid_bank,bench_stall_begin,5785.15
grid_bank,bench_stall_end,10042.1
grid_bank,bench_symbol_cycles,1335
grid_bank,bench_symbol_release,7873.39
grid_bank,cell_area_um2,2241.43
grid_bank,core_area_um2,19037
grid_bank,die_area_um2,19671.3
grid_bank,excepted_endpoints,0
grid_bank,exceptions,1
grid_bank,hold_slack_ns,0.010473
grid_bank,period_ns,0.9042
grid_bank,power_mw,50.5702
grid_bank,setup_slack_ns,0.028532
grid_bank,synth_cells,12839
grid_bank,timed_endpoints,15273
grid_bank,wire_length_um,180405
