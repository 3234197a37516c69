name,figure,value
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
