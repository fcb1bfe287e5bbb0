name,figure,value
qpc_slice,bench_capsules_per_kcycle,984
qpc_slice,bench_cycles,28518
qpc_slice,bench_fill_permille,132
qpc_slice,bench_hot_capsules_per_kcycle,501
qpc_slice,bench_idle_end_ns,6969
qpc_slice,bench_idle_start_ns,1685
qpc_slice,bench_post_latency_excess,58
qpc_slice,bench_window_end_ns,29965
qpc_slice,bench_window_start_ns,20973
qpc_slice,cell_area_um2,8127.62
qpc_slice,core_area_um2,21257.4
qpc_slice,die_area_um2,21257.4
qpc_slice,excepted_endpoints,0
qpc_slice,exceptions,2
qpc_slice,hold_slack_ns,0.013142
qpc_slice,period_ns,1.1235
qpc_slice,power_mw,74.3121
qpc_slice,setup_slack_ns,0.012503
qpc_slice,synth_cells,44729
qpc_slice,timed_endpoints,46810
qpc_slice,wire_length_um,381899
qpc_slice-eco,bench_capsules_per_kcycle,988
qpc_slice-eco,bench_cycles,28527
qpc_slice-eco,bench_fill_permille,145
qpc_slice-eco,bench_hot_capsules_per_kcycle,501
qpc_slice-eco,bench_idle_end_ns,6969
qpc_slice-eco,bench_idle_start_ns,1685
qpc_slice-eco,bench_post_latency_excess,62
qpc_slice-eco,bench_window_end_ns,29965
qpc_slice-eco,bench_window_start_ns,20973
qpc_slice-eco,cell_area_um2,8137.7
qpc_slice-eco,core_area_um2,21257.4
qpc_slice-eco,die_area_um2,21257.4
qpc_slice-eco,excepted_endpoints,0
qpc_slice-eco,exceptions,2
qpc_slice-eco,hold_slack_ns,0.013142
qpc_slice-eco,period_ns,1.1235
qpc_slice-eco,power_mw,74.4066
qpc_slice-eco,setup_slack_ns,0.014465
qpc_slice-eco,synth_cells,46125
qpc_slice-eco,timed_endpoints,46812
qpc_slice-eco,wire_length_um,383028
qpc_slice-select,bench_capsules_per_kcycle,984
qpc_slice-select,bench_cycles,28518
qpc_slice-select,bench_fill_permille,132
qpc_slice-select,bench_hot_capsules_per_kcycle,501
qpc_slice-select,bench_idle_end_ns,6969
qpc_slice-select,bench_idle_start_ns,1685
qpc_slice-select,bench_post_latency_excess,58
qpc_slice-select,bench_window_end_ns,29965
qpc_slice-select,bench_window_start_ns,20973
qpc_slice-select,cell_area_um2,8137.7
qpc_slice-select,core_area_um2,21257.4
qpc_slice-select,die_area_um2,21257.4
qpc_slice-select,excepted_endpoints,0
qpc_slice-select,exceptions,2
qpc_slice-select,hold_slack_ns,0.013142
qpc_slice-select,period_ns,1.1235
qpc_slice-select,power_mw,74.3142
qpc_slice-select,setup_slack_ns,0.002395
qpc_slice-select,synth_cells,46388
qpc_slice-select,timed_endpoints,46818
qpc_slice-select,wire_length_um,383484
qpc_top,bench_capsules_per_kcycle,984
qpc_top,bench_cycles,28518
qpc_top,bench_fill_permille,132
qpc_top,bench_hot_capsules_per_kcycle,501
qpc_top,bench_idle_end_ns,6969
qpc_top,bench_idle_start_ns,1685
qpc_top,bench_post_latency_excess,58
qpc_top,bench_window_end_ns,29965
qpc_top,bench_window_start_ns,20973
qpc_top,cell_area_um2,8534.84
qpc_top,core_area_um2,228063
qpc_top,die_area_um2,230202
qpc_top,excepted_endpoints,360
qpc_top,exceptions,10
qpc_top,hold_slack_ns,0.012138
qpc_top,max_delays_ns,1.1235
qpc_top,period_ns,1.1235
qpc_top,power_mw,615.528
qpc_top,setup_slack_ns,0.095495
qpc_top,synth_cells,36945
qpc_top,timed_endpoints,53214
qpc_top,wire_length_um,1.02157e+06
qpc_top-eco,bench_capsules_per_kcycle,988
qpc_top-eco,bench_cycles,28527
qpc_top-eco,bench_fill_permille,145
qpc_top-eco,bench_hot_capsules_per_kcycle,501
qpc_top-eco,bench_idle_end_ns,6969
qpc_top-eco,bench_idle_start_ns,1685
qpc_top-eco,bench_post_latency_excess,62
qpc_top-eco,bench_window_end_ns,29965
qpc_top-eco,bench_window_start_ns,20973
qpc_top-eco,cell_area_um2,8534.84
qpc_top-eco,core_area_um2,228063
qpc_top-eco,die_area_um2,230202
qpc_top-eco,excepted_endpoints,360
qpc_top-eco,exceptions,10
qpc_top-eco,hold_slack_ns,0.012138
qpc_top-eco,max_delays_ns,1.1235
qpc_top-eco,period_ns,1.1235
qpc_top-eco,power_mw,616.265
qpc_top-eco,setup_slack_ns,0.095495
qpc_top-eco,synth_cells,36945
qpc_top-eco,timed_endpoints,53214
qpc_top-eco,wire_length_um,1.02157e+06
qpc_top-select,bench_capsules_per_kcycle,984
qpc_top-select,bench_cycles,28518
qpc_top-select,bench_fill_permille,132
qpc_top-select,bench_hot_capsules_per_kcycle,501
qpc_top-select,bench_idle_end_ns,6969
qpc_top-select,bench_idle_start_ns,1685
qpc_top-select,bench_post_latency_excess,58
qpc_top-select,bench_window_end_ns,29965
qpc_top-select,bench_window_start_ns,20973
qpc_top-select,cell_area_um2,8534.84
qpc_top-select,core_area_um2,228063
qpc_top-select,die_area_um2,230202
qpc_top-select,excepted_endpoints,360
qpc_top-select,exceptions,10
qpc_top-select,hold_slack_ns,0.012138
qpc_top-select,max_delays_ns,1.1235
qpc_top-select,period_ns,1.1235
qpc_top-select,power_mw,615.528
qpc_top-select,setup_slack_ns,0.095495
qpc_top-select,synth_cells,36945
qpc_top-select,timed_endpoints,53214
qpc_top-select,wire_length_um,1.02157e+06
