name,figure,value
iqf_link,bench_payload_bits_per_frame,1920
iqf_link,bench_shift_end_ns,19655
iqf_link,bench_shift_start_ns,3646
iqf_link,bench_window_end_ns,152413
iqf_link,bench_window_start_ns,140133
iqf_link,cell_area_um2,595279
iqf_link,core_area_um2,1.27376e+06
iqf_link,die_area_um2,1.70017e+06
iqf_link,excepted_endpoints,0
iqf_link,exceptions,6
iqf_link,hold_slack_ns,0.074045
iqf_link,period_ns,8.138
iqf_link,power_mw,32.0299
iqf_link,setup_slack_ns,0.429695
iqf_link,synth_cells,20839
iqf_link,timed_endpoints,42628
iqf_link,wire_length_um,1.89412e+06
iqf_top,bench_payload_bits_per_frame,1920
iqf_top,bench_shift_end_ns,19655
iqf_top,bench_shift_start_ns,3646
iqf_top,bench_window_end_ns,152413
iqf_top,bench_window_start_ns,140133
iqf_top,cell_area_um2,576498
iqf_top,core_area_um2,8.20726e+06
iqf_top,die_area_um2,8.35056e+06
iqf_top,excepted_endpoints,18340
iqf_top,exceptions,27
iqf_top,hold_slack_ns,0.025308
iqf_top,max_delays_ns,8
iqf_top,period_ns,8.138
iqf_top,power_mw,143.326
iqf_top,setup_slack_ns,0.098109
iqf_top,synth_cells,19643
iqf_top,timed_endpoints,56578
iqf_top,wire_length_um,3.61675e+06
iqf_top_eco,bench_payload_bits_per_frame,1920
iqf_top_eco,bench_shift_end_ns,19655
iqf_top_eco,bench_shift_start_ns,3646
iqf_top_eco,bench_window_end_ns,152413
iqf_top_eco,bench_window_start_ns,140133
iqf_top_eco,cell_area_um2,615421
iqf_top_eco,core_area_um2,8.20726e+06
iqf_top_eco,die_area_um2,8.35056e+06
iqf_top_eco,excepted_endpoints,18476
iqf_top_eco,exceptions,25
iqf_top_eco,hold_slack_ns,0.055482
iqf_top_eco,max_delays_ns,8
iqf_top_eco,period_ns,8.138
iqf_top_eco,power_mw,163.737
iqf_top_eco,setup_slack_ns,1.00284
iqf_top_eco,synth_cells,19622
iqf_top_eco,timed_endpoints,56670
iqf_top_eco,wire_length_um,3.7216e+06
