name,figure,value
trace_compressor,bench_headers_per_kcycle,6000
trace_compressor,bench_latency_cycles,11
trace_compressor,cell_area_um2,15155
trace_compressor,core_area_um2,37035.5
trace_compressor,die_area_um2,38817.8
trace_compressor,excepted_endpoints,7736
trace_compressor,exceptions,15
trace_compressor,hold_slack_ns,-0.043636
trace_compressor,max_delays_ns,1
trace_compressor,period_ns,1.17647
trace_compressor,power_mw,92.0883
trace_compressor,setup_slack_ns,-0.035789
trace_compressor,synth_cells,98343
trace_compressor,timed_endpoints,65934
trace_compressor,wire_length_um,743356
