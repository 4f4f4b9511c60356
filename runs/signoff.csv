name,figure,value
zcmp,bench_ingest_tile_cycles,7.94
zcmp,bench_power_from_ns,2735.5
zcmp,bench_power_to_ns,3394.5
zcmp,bench_scene_tile_cycles,10.97
zcmp,bench_split_tile_cycles,12
zcmp,bench_worst_tile_cycles,11.97
zcmp,cell_area_um2,7631.14
zcmp,core_area_um2,19738.8
zcmp,die_area_um2,22258
zcmp,excepted_endpoints,20
zcmp,exceptions,7
zcmp,hold_slack_ns,0.00637
zcmp,max_delays_ns,1
zcmp,period_ns,1
zcmp,power_mw,41.6225
zcmp,setup_slack_ns,0.028752
zcmp,synth_cells,36566
zcmp,timed_endpoints,44146
zcmp,wire_length_um,412773
