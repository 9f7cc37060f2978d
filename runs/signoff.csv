name,figure,value
trace_compressor,bench_headers_per_kcycle,6000
trace_compressor,bench_latency_cycles,11
trace_compressor,cell_area_um2,14938.7
trace_compressor,core_area_um2,37035.5
trace_compressor,die_area_um2,39424.3
trace_compressor,excepted_endpoints,7736
trace_compressor,exceptions,16
trace_compressor,hold_slack_ns,0.006412
trace_compressor,max_delays_ns,1
trace_compressor,period_ns,1.17647
trace_compressor,power_mw,92.3089
trace_compressor,setup_slack_ns,0.034259
trace_compressor,synth_cells,99230
trace_compressor,timed_endpoints,66844
trace_compressor,wire_length_um,775484
trace_compressor_eco,bench_headers_per_kcycle,6000
trace_compressor_eco,bench_latency_cycles,11
trace_compressor_eco,cell_area_um2,14939.3
trace_compressor_eco,core_area_um2,37035.5
trace_compressor_eco,die_area_um2,39424.3
trace_compressor_eco,eco_touched_percent,0.00388617
trace_compressor_eco,excepted_endpoints,7736
trace_compressor_eco,exceptions,16
trace_compressor_eco,hold_slack_ns,0.006412
trace_compressor_eco,max_delays_ns,1
trace_compressor_eco,period_ns,1.13636
trace_compressor_eco,power_mw,95.1712
trace_compressor_eco,setup_slack_ns,0.009303
trace_compressor_eco,synth_cells,102929
trace_compressor_eco,timed_endpoints,66844
trace_compressor_eco,wire_length_um,775490
