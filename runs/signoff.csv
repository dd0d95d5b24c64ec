name,figure,value
bpu,bench_blocks_per_kcycle,416
bpu,bench_cycles,9412
bpu,bench_lost_predict_cycles,0
bpu,bench_table_write_cycles,264
bpu,cell_area_um2,8514.05
bpu,core_area_um2,40461.9
bpu,die_area_um2,42322.6
bpu,excepted_endpoints,504
bpu,exceptions,13
bpu,hold_slack_ns,0.007189
bpu,max_delays_ns,1.111
bpu,period_ns,1.111
bpu,power_mw,156.888
bpu,setup_slack_ns,-0.008943
bpu,synth_cells,52524
bpu,timed_endpoints,43632
bpu,wire_length_um,624253
bpu_b0,bench_blocks_per_kcycle,422
bpu_b0,bench_cycles,9422
bpu_b0,bench_lost_predict_cycles,0
bpu_b0,bench_table_write_cycles,270
bpu_b0,cell_area_um2,8518.58
bpu_b0,core_area_um2,40461.9
bpu_b0,die_area_um2,42322.6
bpu_b0,excepted_endpoints,506
bpu_b0,exceptions,13
bpu_b0,hold_slack_ns,0.007189
bpu_b0,max_delays_ns,1.111
bpu_b0,period_ns,1.111
bpu_b0,power_mw,157.12
bpu_b0,setup_slack_ns,-0.021119
bpu_b0,synth_cells,52240
bpu_b0,timed_endpoints,43649
bpu_b0,wire_length_um,625235
