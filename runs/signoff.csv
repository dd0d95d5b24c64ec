name,figure,value
bpu,bench_blocks_per_kcycle,416
bpu,bench_cycles,9412
bpu,bench_lost_predict_cycles,0
bpu,bench_table_write_cycles,264
bpu,cell_area_um2,8313.09
bpu,core_area_um2,40461.9
bpu,die_area_um2,42322.6
bpu,excepted_endpoints,3462
bpu,exceptions,12
bpu,hold_slack_ns,-0.014332
bpu,max_delays_ns,1.111
bpu,period_ns,1.111
bpu,power_mw,156.748
bpu,setup_slack_ns,-3.26442
bpu,synth_cells,52418
bpu,timed_endpoints,43440
bpu,wire_length_um,616904
