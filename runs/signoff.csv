name,figure,value
mahseer,bench_latency_cycles,10
mahseer,bench_load_end_ns,9188
mahseer,bench_lookup_mps,595.898
mahseer,cell_area_um2,3834
mahseer,core_area_um2,317800
mahseer,die_area_um2,322853
mahseer,excepted_endpoints,5084
mahseer,exceptions,25
mahseer,hold_slack_ns,0.005597
mahseer,max_delays_ns,11.785
mahseer,period_ns,0.833
mahseer,power_mw,297.852
mahseer,setup_slack_ns,0.044768
mahseer,synth_cells,14666
mahseer,timed_endpoints,52527
mahseer,wire_length_um,1.03663e+06
slice,bench_latency_cycles,10
slice,bench_load_end_ns,9188
slice,bench_lookup_mps,595.898
slice,cell_area_um2,2563.75
slice,core_area_um2,29648
slice,die_area_um2,31154.8
slice,excepted_endpoints,0
slice,exceptions,1
slice,hold_slack_ns,0.009963
slice,period_ns,0.833
slice,power_mw,34.1924
slice,setup_slack_ns,0.098803
slice,synth_cells,11272
slice,timed_endpoints,24060
slice,wire_length_um,434558
