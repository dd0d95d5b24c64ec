name,figure,value
bpu,bench_blocks_per_kcycle,416
bpu,bench_cycles,9412
bpu,bench_lost_predict_cycles,0
bpu,bench_table_write_cycles,264
bpu,cell_area_um2,8502.6
bpu,core_area_um2,40461.9
bpu,die_area_um2,42322.6
bpu,excepted_endpoints,504
bpu,exceptions,13
bpu,hold_slack_ns,0.003515
bpu,max_delays_ns,1.111
bpu,period_ns,1.111
bpu,power_mw,156.875
bpu,setup_slack_ns,-0.022899
bpu,synth_cells,52524
bpu,timed_endpoints,43632
bpu,wire_length_um,624157
