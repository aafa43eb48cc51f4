name,figure,value
ldpc_codec,bench_encode_cycles,869
ldpc_codec,bench_iteration_cycles,312
ldpc_codec,bench_traffic_end_ns,58719
ldpc_codec,bench_traffic_start_ns,30824
ldpc_codec,cell_area_um2,17501.8
ldpc_codec,core_area_um2,75904.6
ldpc_codec,die_area_um2,78337.3
ldpc_codec,excepted_endpoints,2176
ldpc_codec,exceptions,10
ldpc_codec,hold_slack_ns,0.012012
ldpc_codec,max_delays_ns,1
ldpc_codec,period_ns,1
ldpc_codec,power_mw,121.732
ldpc_codec,setup_slack_ns,0.045182
ldpc_codec,synth_cells,99020
ldpc_codec,timed_endpoints,86790
ldpc_codec,wire_length_um,1.52572e+06
