name,figure,value
fcvt,bench_bypass_latency_cycles,8
fcvt,bench_bypass_power_from_ns,580.7
fcvt,bench_bypass_power_to_ns,1640.6
fcvt,bench_convert_beat_latency_cycles,25
fcvt,bench_convert_latency_cycles,16
fcvt,bench_cycles,1876
fcvt,bench_dense_flit_cycles,4.99
fcvt,bench_flit_cycles,2
fcvt,bench_power_from_ns,255.7
fcvt,bench_power_to_ns,1320.9
fcvt,cell_area_um2,18162.9
fcvt,core_area_um2,43624.1
fcvt,die_area_um2,44587
fcvt,die_aspect,2
fcvt,excepted_endpoints,46306
fcvt,exceptions,26
fcvt,hold_slack_ns,0.004886
fcvt,max_delays_ns,0.888
fcvt,period_ns,0.888
fcvt,power_mw,176.828
fcvt,setup_slack_ns,0.03551
fcvt,synth_cells,105290
fcvt,timed_endpoints,205912
fcvt,wire_length_um,1.23566e+06
fcvt-eco,bench_bypass_latency_cycles,8
fcvt-eco,bench_bypass_power_from_ns,580.7
fcvt-eco,bench_bypass_power_to_ns,1640.6
fcvt-eco,bench_convert_beat_latency_cycles,25
fcvt-eco,bench_convert_latency_cycles,16
fcvt-eco,bench_cycles,1876
fcvt-eco,bench_dense_flit_cycles,4.99
fcvt-eco,bench_flit_cycles,2
fcvt-eco,bench_power_from_ns,255.7
fcvt-eco,bench_power_to_ns,1320.9
fcvt-eco,cell_area_um2,18032.9
fcvt-eco,core_area_um2,43624.1
fcvt-eco,die_area_um2,44587
fcvt-eco,die_aspect,2
fcvt-eco,excepted_endpoints,46092
fcvt-eco,exceptions,26
fcvt-eco,hold_slack_ns,0.006756
fcvt-eco,max_delays_ns,0.888
fcvt-eco,period_ns,0.888
fcvt-eco,power_mw,176.185
fcvt-eco,setup_slack_ns,0.042229
fcvt-eco,synth_cells,105184
fcvt-eco,timed_endpoints,205381
fcvt-eco,wire_length_um,1.246e+06
