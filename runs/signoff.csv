name,figure,value
iwc_slice,bench_cycles,7609
iwc_slice,bench_lines_per_kcycle,2001
iwc_slice,bench_llc_only_lines_per_kcycle,1001
iwc_slice,bench_one_slice_lines_per_kcycle,501
iwc_slice,bench_random_lines_per_kcycle,1413
iwc_slice,cell_area_um2,4261.81
iwc_slice,core_area_um2,20376.1
iwc_slice,die_area_um2,21014.6
iwc_slice,excepted_endpoints,0
iwc_slice,exceptions,2
iwc_slice,hold_slack_ns,0.008949
iwc_slice,period_ns,1.176
iwc_slice,power_mw,57.0008
iwc_slice,setup_slack_ns,0.093333
iwc_slice,synth_cells,16805
iwc_slice,timed_endpoints,32032
iwc_slice,wire_length_um,200244
