name,figure,value
slice,bench_latency_cycles,10
slice,bench_load_end_ns,9188
slice,bench_lookup_mps,595.898
slice,cell_area_um2,2760.83
slice,core_area_um2,29648
slice,die_area_um2,31154.8
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.004373
slice,period_ns,0.833
slice,power_mw,34.276
slice,setup_slack_ns,0.074308
slice,synth_cells,11233
slice,timed_endpoints,24060
slice,wire_length_um,438954
