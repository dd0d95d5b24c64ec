name,figure,value
bpu,bench_blocks_per_eligible_cycle,1
bpu,bench_blocks_per_kcycle,414
bpu,bench_cycles,9445
bpu,bench_debug_bubble_cycles,0
bpu,bench_eligible_cycles,7872
bpu,bench_flush_cycles,0
bpu,bench_issued_cycles,7872
bpu,bench_lost_predict_cycles,0
bpu,bench_measured_cycles,9004
bpu,bench_measured_lost_cycles,0
bpu,bench_override_squashed_blocks,3852
bpu,bench_overrides,1339
bpu,bench_queue_full_cycles,678
bpu,bench_redirect_edge_cycles,0
bpu,bench_redirect_restore_cycles,206
bpu,bench_room_cycles,8323
bpu,bench_stopped_cycles,3
bpu,bench_table_write_cycles,255
bpu,bench_write_bubble_cycles,245
bpu,bench_write_bubble_percent,2.72
bpu,cell_area_um2,8620.98
bpu,core_area_um2,40461.9
bpu,die_area_um2,42322.6
bpu,excepted_endpoints,512
bpu,exceptions,13
bpu,hold_slack_ns,0.003541
bpu,max_delays_ns,1.111
bpu,period_ns,1.111
bpu,power_mw,157.555
bpu,setup_slack_ns,0.006046
bpu,synth_cells,53272
bpu,timed_endpoints,44576
bpu,wire_length_um,622912
bpu_b0,bench_blocks_per_eligible_cycle,1
bpu_b0,bench_blocks_per_kcycle,408
bpu_b0,bench_cycles,9405
bpu_b0,bench_debug_bubble_cycles,0
bpu_b0,bench_eligible_cycles,7883
bpu_b0,bench_flush_cycles,0
bpu_b0,bench_issued_cycles,7883
bpu_b0,bench_lost_predict_cycles,0
bpu_b0,bench_measured_cycles,9004
bpu_b0,bench_measured_lost_cycles,0
bpu_b0,bench_override_squashed_blocks,3949
bpu_b0,bench_overrides,1370
bpu_b0,bench_queue_full_cycles,691
bpu_b0,bench_redirect_edge_cycles,0
bpu_b0,bench_redirect_restore_cycles,175
bpu_b0,bench_room_cycles,8310
bpu_b0,bench_stopped_cycles,3
bpu_b0,bench_table_write_cycles,263
bpu_b0,bench_write_bubble_cycles,252
bpu_b0,bench_write_bubble_percent,2.8
bpu_b0,cell_area_um2,8627.28
bpu_b0,core_area_um2,40461.9
bpu_b0,die_area_um2,42322.6
bpu_b0,excepted_endpoints,514
bpu_b0,exceptions,13
bpu_b0,hold_slack_ns,0.002769
bpu_b0,max_delays_ns,1.111
bpu_b0,period_ns,1.111
bpu_b0,power_mw,157.721
bpu_b0,setup_slack_ns,0.008649
bpu_b0,synth_cells,52681
bpu_b0,timed_endpoints,44605
bpu_b0,wire_length_um,623862
