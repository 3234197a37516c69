name,figure,value
rse_engine,bench_column_cycles,6421
rse_engine,bench_identifier_column_cycles,5935
rse_engine,cell_area_um2,7996.84
rse_engine,core_area_um2,103883
rse_engine,die_area_um2,105364
rse_engine,excepted_endpoints,336
rse_engine,exceptions,14
rse_engine,hold_slack_ns,0.013771
rse_engine,max_delays_ns,1
rse_engine,period_ns,1
rse_engine,power_mw,363.731
rse_engine,setup_slack_ns,0.035632
rse_engine,synth_cells,40188
rse_engine,timed_endpoints,48440
rse_engine,wire_length_um,1.02383e+06
rse_engine_eco,bench_column_cycles,6421
rse_engine_eco,bench_descending_identifier_column_cycles,3185
rse_engine_eco,bench_identifier_column_cycles,5935
rse_engine_eco,cell_area_um2,7996.84
rse_engine_eco,core_area_um2,103883
rse_engine_eco,die_area_um2,105364
rse_engine_eco,excepted_endpoints,336
rse_engine_eco,exceptions,14
rse_engine_eco,hold_slack_ns,0.013771
rse_engine_eco,max_delays_ns,1
rse_engine_eco,period_ns,1
rse_engine_eco,power_mw,363.833
rse_engine_eco,setup_slack_ns,0.035632
rse_engine_eco,synth_cells,40188
rse_engine_eco,timed_endpoints,48472
rse_engine_eco,wire_length_um,1.02383e+06
rse_slice,bench_column_cycles,6421
rse_slice,bench_identifier_column_cycles,5935
rse_slice,cell_area_um2,3487.07
rse_slice,core_area_um2,15218.6
rse_slice,die_area_um2,15786.4
rse_slice,excepted_endpoints,0
rse_slice,exceptions,2
rse_slice,hold_slack_ns,0.008929
rse_slice,period_ns,1
rse_slice,power_mw,79.3571
rse_slice,setup_slack_ns,0.059704
rse_slice,synth_cells,12644
rse_slice,timed_endpoints,25240
rse_slice,wire_length_um,178517
rse_slice_eco,bench_column_cycles,6421
rse_slice_eco,bench_descending_identifier_column_cycles,3185
rse_slice_eco,bench_identifier_column_cycles,5935
rse_slice_eco,cell_area_um2,3489.43
rse_slice_eco,core_area_um2,15218.6
rse_slice_eco,die_area_um2,15786.4
rse_slice_eco,excepted_endpoints,0
rse_slice_eco,exceptions,2
rse_slice_eco,hold_slack_ns,0.00951
rse_slice_eco,period_ns,1
rse_slice_eco,power_mw,79.3827
rse_slice_eco,setup_slack_ns,0.061197
rse_slice_eco,synth_cells,12602
rse_slice_eco,timed_endpoints,25256
rse_slice_eco,wire_length_um,180132
