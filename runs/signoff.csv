name,figure,value
ldpc_codec,bench_encode_cycles,869
ldpc_codec,bench_iteration_cycles,312
ldpc_codec,bench_traffic_end_ns,58719
ldpc_codec,bench_traffic_start_ns,30824
ldpc_codec,cell_area_um2,17786.8
ldpc_codec,core_area_um2,75904.6
ldpc_codec,die_area_um2,78337.3
ldpc_codec,excepted_endpoints,2176
ldpc_codec,exceptions,10
ldpc_codec,hold_slack_ns,0.008078
ldpc_codec,max_delays_ns,1
ldpc_codec,period_ns,1
ldpc_codec,power_mw,122.39
ldpc_codec,setup_slack_ns,0.062812
ldpc_codec,synth_cells,98603
ldpc_codec,timed_endpoints,86800
ldpc_codec,wire_length_um,1.5564e+06
ldpc_codec-eco,bench_encode_cycles,869
ldpc_codec-eco,bench_iteration_cycles,312
ldpc_codec-eco,bench_traffic_end_ns,58719
ldpc_codec-eco,bench_traffic_start_ns,30824
ldpc_codec-eco,cell_area_um2,17787.7
ldpc_codec-eco,core_area_um2,75904.6
ldpc_codec-eco,die_area_um2,78337.3
ldpc_codec-eco,excepted_endpoints,2176
ldpc_codec-eco,exceptions,10
ldpc_codec-eco,hold_slack_ns,0.008078
ldpc_codec-eco,max_delays_ns,1
ldpc_codec-eco,period_ns,1
ldpc_codec-eco,power_mw,122.39
ldpc_codec-eco,setup_slack_ns,0.062812
ldpc_codec-eco,synth_cells,97941
ldpc_codec-eco,timed_endpoints,86800
ldpc_codec-eco,wire_length_um,1.55655e+06
