name,figure,value
zcmp,bench_ingest_tile_cycles,7.94
zcmp,bench_power_from_ns,2735.5
zcmp,bench_power_to_ns,3394.5
zcmp,bench_scene_tile_cycles,10.97
zcmp,bench_split_tile_cycles,12
zcmp,bench_worst_tile_cycles,11.97
zcmp,cell_area_um2,7442.67
zcmp,core_area_um2,19738.8
zcmp,die_area_um2,22258
zcmp,excepted_endpoints,20
zcmp,exceptions,7
zcmp,hold_slack_ns,0.007912
zcmp,max_delays_ns,1
zcmp,period_ns,1
zcmp,power_mw,41.1706
zcmp,setup_slack_ns,0.027821
zcmp,synth_cells,36455
zcmp,timed_endpoints,44146
zcmp,wire_length_um,431498
zcmp32,bench_ingest_tile_cycles,7.99
zcmp32,bench_power_from_ns,2139.5
zcmp32,bench_power_to_ns,2609.5
zcmp32,bench_scene_tile_cycles,7.86
zcmp32,bench_split_tile_cycles,8
zcmp32,bench_worst_tile_cycles,7.97
zcmp32,cell_area_um2,10413.4
zcmp32,core_area_um2,25615.9
zcmp32,die_area_um2,27045.9
zcmp32,excepted_endpoints,18
zcmp32,exceptions,7
zcmp32,hold_slack_ns,0.0029
zcmp32,max_delays_ns,1
zcmp32,period_ns,1
zcmp32,power_mw,54.2692
zcmp32,setup_slack_ns,0.028991
zcmp32,synth_cells,51689
zcmp32,timed_endpoints,58863
zcmp32,wire_length_um,713693
zcmp_eco,bench_ingest_tile_cycles,7.94
zcmp_eco,bench_power_from_ns,2735.5
zcmp_eco,bench_power_to_ns,3394.5
zcmp_eco,bench_scene_tile_cycles,10.97
zcmp_eco,bench_split_tile_cycles,12
zcmp_eco,bench_worst_tile_cycles,11.97
zcmp_eco,cell_area_um2,7823.07
zcmp_eco,core_area_um2,19738.8
zcmp_eco,die_area_um2,22258
zcmp_eco,excepted_endpoints,22
zcmp_eco,exceptions,7
zcmp_eco,hold_slack_ns,0.00571
zcmp_eco,max_delays_ns,1
zcmp_eco,period_ns,1
zcmp_eco,power_mw,42.19
zcmp_eco,setup_slack_ns,0.091099
zcmp_eco,synth_cells,36446
zcmp_eco,timed_endpoints,44147
zcmp_eco,wire_length_um,416332
zcmp_fast,bench_ingest_tile_cycles,7.94
zcmp_fast,bench_power_from_ns,2486.6
zcmp_fast,bench_power_to_ns,3085.6
zcmp_fast,bench_scene_tile_cycles,10.97
zcmp_fast,bench_split_tile_cycles,12
zcmp_fast,bench_worst_tile_cycles,11.97
zcmp_fast,cell_area_um2,7500.39
zcmp_fast,core_area_um2,19738.8
zcmp_fast,die_area_um2,22258
zcmp_fast,excepted_endpoints,20
zcmp_fast,exceptions,7
zcmp_fast,hold_slack_ns,0.007609
zcmp_fast,max_delays_ns,0.909
zcmp_fast,period_ns,0.909
zcmp_fast,power_mw,44.2647
zcmp_fast,setup_slack_ns,0.040055
zcmp_fast,synth_cells,37309
zcmp_fast,timed_endpoints,44146
zcmp_fast,wire_length_um,444333
