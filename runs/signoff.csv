name,figure,value
cgjd,bench_idle_end_ns,151672
cgjd,bench_idle_start_ns,1311.89
cgjd,bench_iteration_cycles,11684
cgjd,bench_masks_field0_cycles,30939
cgjd,bench_masks_field1_cycles,30939
cgjd,bench_masks_field2_cycles,30427
cgjd,bench_masks_field3_cycles,29416
cgjd,bench_quarter_end_ns,1.41479e+06
cgjd,bench_quarter_start_ns,579.032
cgjd,bench_quarter_subframe_cycles,188109
cgjd,bench_quarter_symbols_end_ns,1.41479e+06
cgjd,bench_subframe_cycles,603633
cgjd,bench_turnaround_cycles,35
cgjd,bench_workload_end_ns,5.00005e+06
cgjd,bench_workload_start_ns,579.032
cgjd,bench_workload_symbols_end_ns,4.5387e+06
cgjd,cell_area_um2,1.46291e+06
cgjd,core_area_um2,3.73035e+06
cgjd,die_area_um2,3.77013e+06
cgjd,excepted_endpoints,5694
cgjd,exceptions,10
cgjd,hold_slack_ns,0.095961
cgjd,max_delays_ns,7.518
cgjd,period_ns,7.518
cgjd,power_mw,45.7003
cgjd,setup_slack_ns,0.568759
cgjd,synth_cells,75251
cgjd,timed_endpoints,53382
cgjd,wire_length_um,5.80303e+06
cgjd_eco,bench_idle_end_ns,151672
cgjd_eco,bench_idle_start_ns,1311.89
cgjd_eco,bench_iteration_cycles,11684
cgjd_eco,bench_masks_field0_cycles,30939
cgjd_eco,bench_masks_field1_cycles,30939
cgjd_eco,bench_masks_field2_cycles,30427
cgjd_eco,bench_masks_field3_cycles,29416
cgjd_eco,bench_quarter_end_ns,1.41479e+06
cgjd_eco,bench_quarter_start_ns,579.032
cgjd_eco,bench_quarter_subframe_cycles,188109
cgjd_eco,bench_quarter_symbols_end_ns,1.41479e+06
cgjd_eco,bench_subframe_cycles,603633
cgjd_eco,bench_turnaround_cycles,35
cgjd_eco,bench_workload_end_ns,5.00005e+06
cgjd_eco,bench_workload_start_ns,579.032
cgjd_eco,bench_workload_symbols_end_ns,4.5387e+06
cgjd_eco,cell_area_um2,1.47784e+06
cgjd_eco,core_area_um2,3.73035e+06
cgjd_eco,die_area_um2,3.77013e+06
cgjd_eco,excepted_endpoints,5690
cgjd_eco,exceptions,10
cgjd_eco,hold_slack_ns,0.09894
cgjd_eco,max_delays_ns,7.518
cgjd_eco,period_ns,7.518
cgjd_eco,power_mw,45.6651
cgjd_eco,setup_slack_ns,0.538011
cgjd_eco,synth_cells,75155
cgjd_eco,timed_endpoints,53370
cgjd_eco,wire_length_um,5.85786e+06
