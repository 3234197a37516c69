name,figure,value
rse_engine,bench_column_cycles,6421
rse_engine,bench_identifier_column_cycles,5935
rse_engine,cell_area_um2,7833.6
rse_engine,core_area_um2,103883
rse_engine,die_area_um2,105364
rse_engine,excepted_endpoints,336
rse_engine,exceptions,14
rse_engine,hold_slack_ns,0.00759
rse_engine,max_delays_ns,1
rse_engine,period_ns,1
rse_engine,power_mw,361.461
rse_engine,setup_slack_ns,0.03669
rse_engine,synth_cells,40178
rse_engine,timed_endpoints,48440
rse_engine,wire_length_um,972827
rse_engine_eco,bench_column_cycles,6421
rse_engine_eco,bench_descending_identifier_column_cycles,3185
rse_engine_eco,bench_identifier_column_cycles,5935
rse_engine_eco,cell_area_um2,7833.6
rse_engine_eco,core_area_um2,103883
rse_engine_eco,die_area_um2,105364
rse_engine_eco,excepted_endpoints,336
rse_engine_eco,exceptions,14
rse_engine_eco,hold_slack_ns,0.00759
rse_engine_eco,max_delays_ns,1
rse_engine_eco,period_ns,1
rse_engine_eco,power_mw,361.559
rse_engine_eco,setup_slack_ns,0.03669
rse_engine_eco,synth_cells,40178
rse_engine_eco,timed_endpoints,48472
rse_engine_eco,wire_length_um,972827
rse_slice,bench_column_cycles,6421
rse_slice,bench_identifier_column_cycles,5935
rse_slice,cell_area_um2,3219.37
rse_slice,core_area_um2,15218.6
rse_slice,die_area_um2,15786.4
rse_slice,excepted_endpoints,0
rse_slice,exceptions,2
rse_slice,hold_slack_ns,0.007061
rse_slice,period_ns,1
rse_slice,power_mw,78.8447
rse_slice,setup_slack_ns,0.108799
rse_slice,synth_cells,12644
rse_slice,timed_endpoints,25240
rse_slice,wire_length_um,190856
rse_slice_eco,bench_column_cycles,6421
rse_slice_eco,bench_descending_identifier_column_cycles,3185
rse_slice_eco,bench_identifier_column_cycles,5935
rse_slice_eco,cell_area_um2,3221.76
rse_slice_eco,core_area_um2,15218.6
rse_slice_eco,die_area_um2,15786.4
rse_slice_eco,excepted_endpoints,0
rse_slice_eco,exceptions,2
rse_slice_eco,hold_slack_ns,0.008174
rse_slice_eco,period_ns,1
rse_slice_eco,power_mw,78.8691
rse_slice_eco,setup_slack_ns,0.105118
rse_slice_eco,synth_cells,12602
rse_slice_eco,timed_endpoints,25256
rse_slice_eco,wire_length_um,192478
