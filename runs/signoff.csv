name,figure,value
pdp_slice,bench_parse_latency_cycles,9
pdp_slice,cell_area_um2,11650.9
pdp_slice,core_area_um2,20133
pdp_slice,die_area_um2,20788
pdp_slice,excepted_endpoints,0
pdp_slice,exceptions,2
pdp_slice,hold_slack_ns,0.00235
pdp_slice,period_ns,1
pdp_slice,power_mw,100.76
pdp_slice,setup_slack_ns,0.006222
pdp_slice,synth_cells,61378
pdp_slice,timed_endpoints,65368
pdp_slice,wire_length_um,610050
