name,figure,value
rse_engine,bench_column_cycles,6421
rse_engine,bench_identifier_column_cycles,5935
rse_engine,cell_area_um2,7769.62
rse_engine,core_area_um2,101916
rse_engine,die_area_um2,103388
rse_engine,excepted_endpoints,336
rse_engine,exceptions,14
rse_engine,hold_slack_ns,0.01072
rse_engine,max_delays_ns,1
rse_engine,period_ns,1
rse_engine,power_mw,360.266
rse_engine,setup_slack_ns,0.047511
rse_engine,synth_cells,40223
rse_engine,timed_endpoints,48440
rse_engine,wire_length_um,961642
rse_engine_eco,bench_column_cycles,6421
rse_engine_eco,bench_descending_identifier_column_cycles,3185
rse_engine_eco,bench_identifier_column_cycles,5935
rse_engine_eco,cell_area_um2,7769.62
rse_engine_eco,core_area_um2,101916
rse_engine_eco,die_area_um2,103388
rse_engine_eco,excepted_endpoints,336
rse_engine_eco,exceptions,14
rse_engine_eco,hold_slack_ns,0.01072
rse_engine_eco,max_delays_ns,1
rse_engine_eco,period_ns,1
rse_engine_eco,power_mw,360.354
rse_engine_eco,setup_slack_ns,0.047511
rse_engine_eco,synth_cells,40223
rse_engine_eco,timed_endpoints,48472
rse_engine_eco,wire_length_um,961642
rse_slice,bench_column_cycles,6421
rse_slice,bench_identifier_column_cycles,5935
rse_slice,cell_area_um2,3209.68
rse_slice,core_area_um2,14822
rse_slice,die_area_um2,15380.3
rse_slice,excepted_endpoints,0
rse_slice,exceptions,2
rse_slice,hold_slack_ns,0.005461
rse_slice,period_ns,1
rse_slice,power_mw,78.7332
rse_slice,setup_slack_ns,0.120842
rse_slice,synth_cells,12644
rse_slice,timed_endpoints,25240
rse_slice,wire_length_um,195175
rse_slice_eco,bench_column_cycles,6421
rse_slice_eco,bench_descending_identifier_column_cycles,3185
rse_slice_eco,bench_identifier_column_cycles,5935
rse_slice_eco,cell_area_um2,3211.96
rse_slice_eco,core_area_um2,14822
rse_slice_eco,die_area_um2,15380.3
rse_slice_eco,excepted_endpoints,0
rse_slice_eco,exceptions,2
rse_slice_eco,hold_slack_ns,0.006524
rse_slice_eco,period_ns,1
rse_slice_eco,power_mw,78.7551
rse_slice_eco,setup_slack_ns,0.119309
rse_slice_eco,synth_cells,12602
rse_slice_eco,timed_endpoints,25256
rse_slice_eco,wire_length_um,196725
